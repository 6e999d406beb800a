.. ==========================================================================
.. power_03.rst : lane operands held and idle registers gated
.. ==========================================================================

################################################################
Run power-03: lane operands held and idle registers gated
################################################################

1. Run
======

Commits 038592a and 91d8051 act on the standard cells that run power-00
ranked next. A lane without a pair in the last lane cycle (lanes 2 to 4
at five lanes) keeps its weight, through a clock gate per lane in the
weight fetch, and its layer select, so that its multiplier does not switch
on a product that the lane sum drops. The output's head and two skid
entries each get a clock gate that opens only when the place can take a
new beat, and the lane sum's carry one that opens only when it loads. The
skid entries are two registers rather than an array, since the rtl check
of a trial sign-off read the array, written from two clocks, as a memory.
Both grades took the flow of release 1.2, and sign-off measured the power
on the workload. Run power-02 is the reference.

2. Results
==========

The table below gives the figures before and after, taken as in run
power-02.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - fhtx, lever 1
     - fhtx, levers 1 to 3
     - fhtx_1229, lever 1
     - fhtx_1229, levers 1 to 3
   * - ``power_mw``
     - 68.828
     - 67.447
     - 76.802
     - 75.593
   * - standard cells (mW)
     - 14.246
     - 12.865
     - 16.243
     - 15.032
   * - lanes (mW)
     - 7.579
     - 6.803
     - 8.605
     - 7.938
   * - output (mW)
     - 0.320
     - 0.076
     - 0.356
     - 0.082
   * - clock tree (mW)
     - 1.718
     - 1.470
     - 1.931
     - 1.801
   * - cells after layout
     - 28,807
     - 27,498
     - 29,307
     - 29,254
   * - setup and hold (ps)
     - +15.7, +10.1
     - +15.8, +10.1
     - +15.0, +10.6
     - +15.2, +9.3
   * - SLVT and RVT
     - 3.19%, 73.77%
     - 3.89%, 73.15%
     - 6.63%, 63.58%
     - 7.20%, 63.10%

The standard cells fell by 1.38 and 1.21 mW, to 7.2% and 6.4% under
release 1.2, within the goals of 13.173 and 15.264 mW. The output lost 76%
of its power, since its 201 flops now clock only with a beat, and the
tree below their gates switches with them. The lanes lost 0.78 and 0.67
mW, part of it from the held operands and part from a synthesis that drew
the lanes smaller (11,534 cells against 12,223 at 904 ps). The bench,
coverage and mutant bars pass, with the throughput and latency of release
1.2.

Sign-off's power check gave these lines:

::

    fhtx
    total       67.45 mW on the run test=workload, mode func, corner TT
    period/clk  the workload test=workload runs clk at 0.904 ns, and the mode func signs it off at 0.904 ns
    fhtx_1229
    total       75.59 mW on the run test=workload, mode func, corner TT
    period/clk  the workload test=workload runs clk at 0.814 ns, and the mode func signs it off at 0.8138 ns

3. Decision
===========

Kept. With levers 1 to 3 all three goals are met in both grades, with
0.31 and 0.23 mW to spare on the standard cells.
