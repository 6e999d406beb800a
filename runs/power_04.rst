.. ==========================================================================
.. power_04.rst : synthesis weighted for power, not kept
.. ==========================================================================

###############################################
Run power-04: synthesis weighted for power
###############################################

1. Run
======

The design of levers 1 to 3 (commit 038592a) was synthesized a second
time with a price on switching power equal to that on area, and with the
synthesis' own clock gating off, so that the registers and gates stayed
those of the RTL. Both grades then took the unchanged layout flow, and
sign-off measured the power on the workload. The same commit with the
plain synthesis is the reference. Its clock pin stood 0.2 um east of
release 1.2's, where its flops centred, so its figures differ a little
from those of run power-03.

2. Results
==========

The table below gives the figures of both builds. Setup and hold are the
layout flow's own at SS and FF after Vt recovery, and the Vt mix is that of
the own Vt check.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - fhtx, plain
     - fhtx, weighted
     - fhtx_1229, plain
     - fhtx_1229, weighted
   * - ``power_mw``
     - 67.497
     - 67.270
     - 75.593
     - 75.594
   * - standard cells (mW)
     - 12.915
     - 12.681
     - 15.032
     - 15.025
   * - cells after layout
     - 28,022
     - 28,912
     - 29,254
     - 30,716
   * - setup and hold (ps)
     - +15.2, +10.8
     - +15.0, +9.4
     - +15.2, +9.3
     - +15.2, +9.5
   * - SLVT and RVT
     - 2.83%, 75.05%
     - 1.43%, 78.56%
     - 7.20%, 63.10%
     - 2.12%, 73.78%

The weighted synthesis saved 0.23 mW at 904 ps and nothing at 813.8 ps,
for 890 and 1,462 more cells. At 904 ps the saving came from fewer repair
buffers (0.80 against 1.18 mW) and lanes (6.61 against 6.90 mW), and the
clock tree took 0.23 mW more, since its tree had 251 buffers against 170.

Sign-off's power check gave these lines:

::

    fhtx, weighted
    total       67.27 mW on the run test=workload, mode func, corner TT
    period/clk  the workload test=workload runs clk at 0.904 ns, and the mode func signs it off at 0.904 ns
    fhtx_1229, weighted
    total       75.59 mW on the run test=workload, mode func, corner TT
    period/clk  the workload test=workload runs clk at 0.814 ns, and the mode func signs it off at 0.8138 ns

3. Decision
===========

Not kept. The gain is smaller than the spread of the clock tree alone
between builds of one design (170 to 294 buffers, run power-07), and the
faster grade gained nothing.
