.. ==========================================================================
.. power_05.rst : clock tree without its largest leaf buffer, failed
.. ==========================================================================

###############################################################
Run power-05: clock tree without its largest leaf buffer
###############################################################

1. Run
======

Run power-00 found the leaf buffers of the clock tree to be the largest
kind of cell after the logic and the flops, most of them the largest
buffer that the tree may use. The trial took that buffer off the tree's
list, so that the leaves are built of smaller buffers with less internal
power, on the design of levers 1 to 3 (commit 038592a) at 904 ps.

2. Results
==========

The tree had 252 leaf buffers against 158 in the reference build, with a
skew of 10.2 ps against 14.0 ps and the largest slew at a register of 48.2
ps against 45.2 ps. After the routed repair, hold at FF stood at +8.5 ps,
under the 9 ps that Vt recovery keeps, and Vt recovery stopped on it:

::

    vt_recover: setup kept above 15.0 ps, hold above 8.5 ps, 0 limit faults now
    vt_recover: 87 cells restored on paths under the floor
    vt_recover: hold or a limit fails, or setup on a path without swaps

The layout did not reach sign-off, and no power was measured.

3. Decision
===========

Failed and not kept. Smaller leaf buffers made the builder split the
registers into more clusters, so the tree grew instead of shrinking. Run
power-07 bounds the clusters instead.
