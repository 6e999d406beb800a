.. ==========================================================================
.. power_07.rst : larger leaf clusters in the clock tree, not kept
.. ==========================================================================

################################################
Run power-07: larger leaf clusters in the tree
################################################

1. Run
======

The tree builder grouped the registers of levers 1 to 3 (commit 91d8051)
into leaf clusters of mostly 8 to 20, with 269 leaf buffers at 904 ps,
where the same design placed with its clock pin 0.2 um east had 158 (run
power-04's reference) and release 1.2 had 174. The trial bound the
clusters to 30 registers within 50 um, so that fewer and fuller leaves
switch, and took both grades through the unchanged flow.

2. Results
==========

The table below gives the figures, taken as in run power-02, against
run power-03.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - fhtx, free
     - fhtx, bound
     - fhtx_1229, free
     - fhtx_1229, bound
   * - leaf buffers
     - 269
     - 215
     - 210
     - 233
   * - clock tree (mW)
     - 1.470
     - 1.529
     - 1.801
     - 1.788
   * - standard cells (mW)
     - 12.865
     - 13.052
     - 15.032
     - 15.057
   * - setup and hold (ps)
     - +15.8, +10.1
     - +15.4, +8.8
     - +15.2, +9.3
     - +15.4, +10.8
   * - SLVT and RVT
     - 3.89%, 73.15%
     - 3.41%, 74.04%
     - 7.20%, 63.10%
     - 8.02%, 63.05%

At 904 ps fewer leaf buffers drove the same registers and wires, so the
leaves' power stayed at 1.21 mW while the trunk above them grew (0.32
against 0.25 mW), and hold at FF fell to +8.8 ps, under the 9 ps that the
flow keeps. At 813.8 ps the bound gave more leaves than the builder alone
(233 against 210), and the tree's power moved by 0.01 mW.

Sign-off's power check gave these lines:

::

    fhtx, bound
    total       67.63 mW on the run test=workload, mode func, corner TT
    period/clk  the workload test=workload runs clk at 0.904 ns, and the mode func signs it off at 0.904 ns
    fhtx_1229, bound
    total       75.62 mW on the run test=workload, mode func, corner TT
    period/clk  the workload test=workload runs clk at 0.814 ns, and the mode func signs it off at 0.8138 ns

3. Decision
===========

Not kept. The tree's power is set by its load, the flops' clock pins and
the wire, more than by its buffers, and the bound cost hold margin.
