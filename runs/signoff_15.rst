.. ==========================================================================
.. signoff_15.rst : make signoff-all and make views-all, release 1.4
.. ==========================================================================

##################################################
Run signoff-15: clean checkout of release 1.4
##################################################

1. Run
======

Commit 6cd33e8 was cloned afresh, with an empty build folder, and ``make
signoff-all`` ran there. For ``fhtx`` it ran the measurement check,
synthesis, every layout stage from the floorplan to GDS and the whole
sign-off with ``--record``, which gave SIGNOFF PASS. The power breakdown
after it then stopped on the spare cells, whose names no rule of its
kinds knew, and ``make signoff-all`` ended there (1,931 s).

Two commits fixed the own checks that had not run on a release 1.4
layout before: fe556f5 (a kind for the spare cells in the breakdown) and
6cadf8e (the floorplan check's traces through the kit's delay cells, and
the Vt check's planted fault, which stopped on the dont_touch spares).
Neither changes a file that a layout stage reads, and no layout stage
ran again once the checkout was at 6cadf8e, which is the released
commit. The checkout was brought to
6cadf8e, and the rest of ``fhtx``'s ``make signoff`` ran there on the
signed-off layout: the power breakdown, the decap estimate, the Vt,
clock, floorplan and spare checks on the final netlist and DEF with their
planted faults, the scan and reset checks and equivalence (471 s). Then
``make signoff LEVEL=fhtx_1229`` ran whole (2,293 s). The
904 ps grade's views were built during it, and ``make views-all`` ran
last (679 s). Routing ran on 8 threads and the other stages on 4.
``make ci`` ran beside them from another clean checkout of 6cadf8e: 31
steps passed in 1,158 s.

2. Results
==========

The table below gives sign-off's figures of both grades, with release
1.3's (run signoff-13) in brackets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fhtx``, 904 ps
     - ``fhtx_1229``, 813.8 ps
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS, hold at FF
     - +21.1 ps, +9.4 ps (+20.8, +9.9)
     - +19.6 ps, +9.7 ps (+21.1, +8.7)
   * - ``power_mw`` (goal)
     - 67.742 (70.878) (67.447)
     - 75.721 (79.265) (75.593)
   * - ``power_mw - macro_power_mw`` (goal)
     - 13.162 (13.173) (12.865)
     - 15.159 (15.264) (15.032)
   * - ``macro_power_mw``
     - 54.580 (54.582)
     - 60.563 (60.562)
   * - ``bench_msps``, PRB latency
     - 132.86, 31 cycles
     - 147.59, 31 cycles
   * - IR drop, VDD and VSS
     - 0.50%, 0.60% (0.71%, 0.60%)
     - 0.78% VDD, 0.67% VSS (0.55%, 0.75%)
   * - SLVT, LVT, RVT after recovery
     - 4.12%, 25.74%, 70.14%
     - 6.91%, 30.53%, 62.56%
   * - the same before recovery
     - 12.33%, 34.25%, 53.42%
     - 18.06%, 35.25%, 46.69%
   * - cell leakage at TT, before and after
     - 45.4 and 23.1 uW
     - 63.0 and 35.1 uW
   * - cells, synthesized and routed
     - 24,650 and 27,715 (24,574 and 27,498)
     - 26,316 and 29,674 (25,909 and 29,254)
   * - spare groups and cells
     - 28 and 504
     - 27 and 486
   * - utilization over the L, with and without the spares
     - 54.38% and 54.11% (54.23%)
     - 55.08% and 54.82% (54.92%)
   * - decap cells, before and after the ECO stage
     - 7,149 and 7,149, with 84 cells added by the ECO stage
     - 7,188 and 7,188, with 29 cells added
   * - decap capacitance, switched capacitance of the cells (estimates)
     - 16.8 pF, 24.3 pF a cycle
     - 16.5 pF, 25.2 pF a cycle
   * - coverage, mutants
     - 99.57% and 99.06%, 29/30 and 19/20
     - 99.57% and 99.06%, 29/30 and 19/20

Sign-off's goals at 904 ps were::

    power_mw | pass | 67.742 (at most 70.878)
    cell_power_mw | pass | 13.162 (at most 13.173)
    bench_msps | pass | 132.86 (at least 132.2)
    hold_slack_ns | pass | 0.009424 (at least 0.009)

and at 813.8 ps::

    power_mw | pass | 75.721 (at most 79.265)
    cell_power_mw | pass | 15.159 (at most 15.264)
    bench_msps | pass | 147.59 (at least 146.85)
    hold_slack_ns | pass | 0.009684 (at least 0.009)

3. Own checks
=============

Every own check passed on both grades: the measurement against release
1.2 (36 items each), the floorplan on the final DEF (11, the decap count
and utilization with and without the spares among them), the spares on
the final DEF (15), the Vt mix and the clock arrival, scan shift through
all 16 chains (37), the four-state reset (30) and equivalence of the
routed netlist (proved). The decap item failed on a copy of each final
DEF without decap, and the Vt and clock checks on their planted faults.
Each grade's views read back, and each timing view matched the routed
block in all 1,888 figures, the largest difference being 2.30 ps at 904 ps
(``rst_n`` setup at FF, against 6.35 ps; 0.49 ps in release 1.3) and
0.64 ps at 813.8 ps (against 11.01 ps). The drop-in check found the two
grades' abstracts and routed layouts equal (5 items), and each grade's LEF
and routed DEF equal to release 1.2's (5 items each). The comparison, the
readback, the drop-in check and the release layout check each failed on
their planted faults.

4. Not covered
==============

The SRAMs' power rests on their typical views' energy per clock edge. No
top-level flat timing was run. The decap's capacitance is an estimate,
and no dynamic IR drop was analysed. The spare check does not hold the
cells of the lanes, sorter and scaler that stand in SRAM channels (611 at
904 ps, up to 75.5 um from a spare). The standard cells' goal at 904 ps is
met by 0.011 mW.
