.. ==========================================================================
.. signoff_19.rst : make signoff for each level and make views-all, 1.7
.. ==========================================================================

##################################################
Run signoff-19: clean checkout of release 1.7
##################################################

1. Run
======

One fresh clone of commit 77413c8 with an empty build folder ran ``make
signoff`` for ``fhtx``, then for ``fhtx_1229``, then ``make views-all``,
and no commit changed during it. The 813.8 ps grade's layout (``make
route``) was built beside the 904 ps grade's sign-off, and the two
sign-offs ran one after the other. Routing ran on 8 threads and the other
stages on 4. The checkout ran from 17:34 to 18:08 UTC. This is the
released commit, and ``runs/signoff.csv`` is the record that this run
wrote.

A clone of commit a5b70f9 had run the same before it. Both grades passed
every check there but routing, which failed on M6 spacing at the notch
edge in the pocket that the framer pins' obstruction leaves::

    fail rules/Metal_Spacing/M6: 2 in violations.txt: fh_data[62] and obstruction ... at 126.596 86.928 um, fh_ready and obstruction ... at 126.596 79.376 um

The router had dropped an M5 via onto M6 on a track between two framer
pins, 67 nm from the die edge, which sign-off takes as the notch and which
needs 72 nm. Commit 77413c8 blocks M5 and M7 in a 0.15 um strip along the
edge over the pocket's height. The layouts were rebuilt from the pins
stage, and ``signoff run --only routing,slack`` passed both grades before
this run started.

2. Results
==========

The table below gives sign-off's figures of both grades, with run
signoff-18's (release 1.6, five lanes, release 1.2's outline) in
brackets.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``fhtx``, 904 ps
     - ``fhtx_1229``, 813.8 ps
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - goals
     - 9 of 9
     - 9 of 9
   * - equivalence, registers' next states proved
     - 3,713 of 3,713
     - 3,715 of 3,715
   * - setup at SS, hold at FF
     - +24.0 ps, +11.3 ps (+24.3, +11.3)
     - +19.6 ps, +10.2 ps (+22.0, +10.2)
   * - PRB latency, throughput
     - 32 cycles, 132.86 REs per us (31, 132.86)
     - 32 cycles, 147.59 REs per us (31, 147.59)
   * - ``power_mw``
     - 63.813 mW (65.695)
     - 71.044 mW (73.288)
   * - standard cells, goals 13.173 or 15.264 and 12.98 or 15.07 mW
     - 9.088 mW (11.105)
     - 10.361 mW (12.717)
   * - clock network, sequential, combinational
     - 1.610, 3.167 and 4.311 mW (1.501, 3.624, 5.980)
     - 1.736, 3.591 and 5.034 mW (1.814, 4.044, 6.859)
   * - clock slew at TT
     - 31.7 ps (40.6)
     - 36.9 ps (39.8)
   * - static IR, VDD and VSS
     - 0.56% and 0.56% (0.49%, 0.60%)
     - 0.62% and 0.63% (0.54%, 0.67%)
   * - die
     - 29,686 um2 (31,182)
     - 29,686 um2 (31,182)
   * - cells, synthesized and routed
     - 20,126 and 23,274 (24,853, 28,603)
     - 20,758 and 24,035 (26,431, 29,885)
   * - cells added by the ECO stage
     - 175 (308)
     - 188 (200)
   * - coverage, mutants
     - 100% of 668 lines and 202 branches, 29 of 30 and 19 of 20
     - the same

Sign-off's goals of the 813.8 ps grade read::

    pass  power_mw: 71.044 (at most 79.265)
    pass  cell_power_mw: 10.361 (at most 15.264)
    pass  hold_slack_ns: 0.010162 (at least 0.009)
    pass  cell_power_1_5_mw: 10.361 (at most 15.07)
    pass  setup_slack_ns: 0.019583 (at least 0.015)

3. Own checks
=============

Every own check passed in both grades on the final netlist and DEF, and
each failed on its planted fault. The table below gives them.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - ``fhtx``
     - ``fhtx_1229``
   * - measurement settings
     - 36 of 36 items equal to the snapshot of release 1.7
     - the same
   * - floorplan
     - 11 of 11 items, outline of release 1.7, utilization over the L
       53.15% routed and 52.81% without the spares, 5,715 decap cells
       kept through the ECO stage; fails without decap and with every
       scan flop at x4 (54.54%)
     - 11 of 11 items, 53.43% and 53.07%, 5,939 decap cells; fails
       without decap and with every scan flop at x4 (54.80%)
   * - area table
     - 3,309.0 um2 of standard cells, growth after placement 81.4 um2;
       fails on a stage list without one cell
     - 3,373.9 um2, growth 100.7 um2; fails the same way
   * - spares
     - 15 of 15 items, 23 grid and 11 channel groups, 612 cells, 22,071
       logic cells held, 978 of them in SRAM channels, the farthest
       14.1 um from a spare, 13.9 um in the channels
     - 15 of 15 items, 24 and 11 groups, 630 cells, 22,852 held, 1,049 in
       channels, the farthest 14.1 um, 14.1 um in the channels
   * - Vt mix
     - SLVT 1.72%, LVT 19.08% and RVT 79.20% after recovery; before
       recovery 15.57%, 22.17% and 62.25%, reported only; the planted
       fault fails at 78.73% SLVT
     - 3.48%, 28.57% and 67.94% after; 18.47%, 35.05% and 46.47% before;
       the fault fails at 69.24%
   * - clock arrivals
     - 6 of 6 items, port registers within 8.7 ps of the mean at SS
     - 6 of 6 items, within 8.7 ps
   * - tree
     - 356 buffers, 309 leaf drivers, no x12 at a leaf
     - 318 buffers, 306 leaf drivers, no x12 at a leaf
   * - scan shift
     - 37 of 37 items, 16 chains of 234 and 235 flops
     - the same
   * - four-state reset
     - 30 of 30 items, ``lm_ready`` rising 5 edges after release
     - the same
   * - equivalence of the routed netlist to the RTL, ``scan_en`` low
     - proved
     - proved
   * - decap capacitance, estimate
     - 14.39 pF (16.37)
     - 14.13 pF (18.29)

Each grade's views read back (33 items, and 4 of the GDS), and each timing
view matched the routed block in all 1,888 figures. The largest
difference was 0.735 ps at 904 ps (``scan_out[15]`` latest at SS, against
4.33 ps) and 0.689 ps at 813.8 ps (``scan_out[3]`` latest at SS, against
4.37 ps). The drop-in check found the two grades' abstracts and routed
layouts equal (5 items), and each grade's LEF and routed DEF equal to the
summary of release 1.7 (5 items each), which was written from a build of
commit dd333ba before the pins stage changed. The LEF is 211.032 by
140.670 um with the notch above x 126.630 and y 77.490 um. The comparison,
the readback, the drop-in check and the release layout check each failed
on their planted faults. The excerpts are in ``runs/views``, sign-off's
summaries in ``runs/signoff``, both grades' tree reports in ``runs/tree``
and the area tables in ``runs/area``.

4. Not covered
==============

No seed spread was run at four lanes, so the released builds stand for
one placement seed each. The tree grew from 265 to 356 buffers at 904 ps
on the smaller outline, and why was not looked into; its clock network
still meets release 1.5's target (1.610 against 1.647 mW). The SRAMs'
power rests on their typical views' energy per clock edge. No top-level
flat timing was run. The decap's capacitance is an estimate, and no
dynamic IR drop was analysed.
