.. ==========================================================================
.. views_11.rst : trials of the timing views' comparison with the block
.. ==========================================================================

##########################################################
Runs views-01 and views-02: timing views against the block
##########################################################

1. Run views-01: trials on the release 1.0 views
================================================

The comparison's sessions (flow/compare_views.tcl) ran by hand on the views
of release 1.0 (run signoff-09), in mode ``func`` at SS and FF, while the
comparison was written. Their outputs were not kept; the figures below are
those the sessions printed. The trials settled two points.

Derates. With the view's cell left underated in the top, the fast view's
clock-to-output read 11.9 ps early on the latest arrival (``scan_out[11]``)
and 11.6 ps late on the earliest, about the 5% that the block's SDC takes
each way on a path of 240 ps; its setup and hold at the inputs were within
0.4 ps. With the SDC's derates applied to the view's cell, as the top
applies them to any cell, every figure was within 0.54 ps. The view's
clock-to-output arcs therefore hold no derate of their own, and the
comparison, like a top, derates the view.

Tolerance. Three ways to take a figure's tolerance from the view's tables
were tried on the same figures (944, both corners in ``func``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tolerance
     - Range
     - Figures over it
   * - range of the four entries around the point, every axis
     - up to 96.7 ps at SS, where a load index steps from 5.76 to 46.08 fF
     - none, but loose where a load index is sparse
   * - interpolation error from the tables' second differences, with the
       slope times the slew difference between top and block
     - 0.1 to 0.2 ps
     - 41 at SS and 77 at FF, clock-to-output up to 0.45 ps
   * - range over the index cell of the slew axes, load interpolated
     - 2.0 to 16.0 ps
     - none

The second way shows that the differences of 0.3 to 0.5 ps do not come from
interpolation but from the view itself, whose arcs are not exact at their
index points, and from the top's driver seeing the view's lumped pin
capacitance. The third was kept (integration notes, section 10): it follows
from the tables growing or falling steadily, which the comparison checks,
and leaves out the load axis, where the top's load equals the block's.

2. Run views-02: make views of commit 4976dad on the 1.0 layout
===============================================================

``make views`` and ``make views-compare-fault`` of commit 4976dad ran in
the working tree on the routed files of release 1.0 (the layout of run
signoff-09), before the release run. The readback passed 33 items in
OpenROAD and 4 in KLayout; the comparison passed 1,888 figures, the largest
difference +2.020 ps at ``scan_en`` setup in ``shift`` at FF against a
tolerance of 8.270 ps. The copy with the fast hold arc of ``lm_data[0]``
moved by 20 ps failed on that figure alone, by 20.025 ps against 3.640 ps.
Run signoff-10 repeated both from a clean checkout (runs/signoff_10.rst).

3. Run views-03: the view's error with ideal ramps
==================================================

After a review of the comparison, the sessions ran once more by hand on the
views of run signoff-10, in mode ``shift`` at SS and FF, with the input
driver taken out and an ideal ramp of 15 ps and then 30 ps at every input,
clock included, on both sides. The top then applies the block's own slews,
so neither the driver nor a slew difference between top and block enters.
The differences stayed: up to 0.7 ps at the scan ports' setup, 0.5 ps at
their clock-to-output, 0.4 ps at the framer's and 1.7 ps at ``scan_en``
setup (at FF with 30 ps; 1.0 to 1.2 ps at SS), the view asking for less
setup than the block. The view thus differs from the block by a few tenths
of a ps with the same slews on both sides, and a tolerance built from the
interpolation error and the slew difference alone (the second way above,
0.1 to 1.1 ps on the signoff-10 figures) fails figures whose difference
comes from the view's own entries rather than from interpolation; the third
way stays. Its outputs were not kept.
