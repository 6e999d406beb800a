.. ==========================================================================
.. power_06.rst : sizing down with spare setup slack, not kept
.. ==========================================================================

#################################################
Run power-06: sizing down with spare setup slack
#################################################

1. Run
======

On the design of levers 1 to 3 (commit 038592a), a script at the end of
the repair stage, ahead of routing and of Vt recovery, swapped every logic
cell and buffer off the clock network for the next smaller drive of the
same function and Vt, most slack first. A swap was taken back where its
cell's pins fell under 28 ps of setup, and then the swapped cells on every
path under 25 ps, and the loads of that path's nets, went back until the
design held 25 ps of setup and its hold. Routing, the ECO and Vt recovery
followed unchanged, and Vt recovery kept its 15 ps.

2. Results
==========

At 904 ps the script sized down 3,984 of 4,393 candidates and restored
793, keeping 3,191. At 813.8 ps the repair ended at +14.1 ps, so the floor
was 14.1 ps. After 4,120 swaps and the restores, one path stayed at +12.2
ps with no swapped cell on it or on its nets, and the stage stopped.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, fhtx
     - reference
     - sized
   * - ``power_mw``
     - 67.497
     - 67.435
   * - standard cells (mW)
     - 12.915
     - 12.853
   * - cells after layout
     - 28,022
     - 27,498
   * - setup and hold (ps)
     - +15.2, +10.8
     - +15.3, +9.9
   * - SLVT and RVT
     - 2.83%, 75.05%
     - 4.60%, 71.73%

Sign-off's power check gave these lines:

::

    fhtx, sized
    total       67.44 mW on the run test=workload, mode func, corner TT
    period/clk  the workload test=workload runs clk at 0.904 ns, and the mode func signs it off at 0.904 ns

3. Decision
===========

Not kept. The sized design saved 0.06 mW at 904 ps, less than the spread
between builds, because the slack that sizing took was slack that Vt
recovery no longer had (4.6% SLVT left against 2.8%), and the stage could
not hold its floor at 813.8 ps.
