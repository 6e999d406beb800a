.. ==========================================================================
.. signoff_18.rst : make signoff for each level and make views-all, 1.6
.. ==========================================================================

##################################################
Run signoff-18: clean checkout of release 1.6
##################################################

1. Run
======

One fresh clone of commit 6733db4 with an empty build folder ran
``make signoff`` for ``fhtx``, then for ``fhtx_1229``, then ``make
views-all``, and no commit changed during it. Routing ran on 8 threads
and the other stages on 4. The checkout ran from 03:04 to 03:46 UTC:
``fhtx`` took 17 minutes, ``fhtx_1229`` 18 and ``make views-all``
7. ``runs/signoff.csv`` is the record that this run wrote. This
is the released commit.

Before it, a clone of commit bde3eaf, whose layout files are those of
6733db4, ran ``make signoff`` for both grades with the same outcome. Its
final DEF and netlist of both grades are byte for byte those of this run
(run repeat-01).

2. Results
==========

The table below gives sign-off's figures of both grades, with run
signoff-17's (release 1.5) in brackets.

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
     - 9 of 9, setup goal of 15 ps included
     - 9 of 9, setup goal of 15 ps included
   * - equivalence, registers' next states proved
     - 4,058 of 4,058
     - 4,063 of 4,063
   * - setup at SS, hold at FF
     - +24.3 ps, +11.3 ps (+19.8, +11.2)
     - +22.0 ps, +10.2 ps (+20.0, +11.2)
   * - ``power_mw``
     - 65.695 mW (67.478)
     - 73.288 mW (75.320)
   * - standard cells, goals 13.173 or 15.264 and 12.98 or 15.07 mW
     - 11.105 mW (12.898)
     - 12.717 mW (14.758)
   * - clock network, sequential, combinational
     - 1.501, 3.624 and 5.980 mW (1.601, 3.682, 7.616)
     - 1.814, 4.044 and 6.859 mW (1.763, 4.156, 8.839)
   * - clock slew at TT
     - 40.6 ps (38.6)
     - 39.8 ps (38.4)
   * - static IR, VDD and VSS
     - 0.49% and 0.60% (0.53%, 0.60%)
     - 0.54% and 0.67% (0.54%, 0.68%)
   * - cells, synthesized and routed
     - 24,853 and 28,603 (24,822, 28,490)
     - 26,431 and 29,885 (25,715, 29,433)
   * - cells added by the ECO stage
     - 308 (216)
     - 200 (187)
   * - coverage, mutants
     - 100% and 100%, 29 of 30 and 19 of 20
     - the same

Sign-off's goals of the 813.8 ps grade read::

    pass  power_mw: 73.288 (at most 79.265)
    pass  cell_power_mw: 12.717 (at most 15.264)
    pass  hold_slack_ns: 0.010235 (at least 0.009)
    pass  cell_power_1_5_mw: 12.717 (at most 15.07)
    pass  setup_slack_ns: 0.022017 (at least 0.015)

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
     - 36 of 36 items equal to release 1.2's
     - the same
   * - floorplan
     - 11 of 11 items, utilization over the L 53.12% routed and 52.75%
       without the spares, 6,937 decap cells kept through the ECO stage;
       fails without decap and with every scan flop at x4
     - 11 of 11 items, 53.52% and 53.13%, 7,691 decap cells; fails
       without decap and with every scan flop at x4
   * - area table
     - 3,939.9 um2 of standard cells, growth after placement 129.8 um2;
       fails on a stage list without one cell
     - 4,038.5 um2, growth 108.0 um2; fails the same way
   * - spares
     - 15 of 15 items, 27,415 logic cells held, 1,693 of them in SRAM
       channels, the farthest 15.2 um from a spare, 14.2 um in the
       channels
     - 15 of 15 items, 28,628 held, 1,732 in channels, the farthest
       14.8 um, 14.0 um in the channels
   * - Vt mix
     - SLVT 0.57%, LVT 21.85% and RVT 77.58% after recovery; before
       recovery 27.97%, 22.32% and 49.71%, reported only; the planted
       fault fails at 76.15% SLVT
     - 3.57%, 30.70% and 65.73% after; 20.03%, 35.20% and 44.77% before;
       the fault fails at 67.29%
   * - clock arrivals
     - 6 of 6 items, port registers within 15.7 ps of the mean at SS
     - 6 of 6 items, within 7.2 ps
   * - tree
     - 265 buffers, 277 leaf drivers, no x12 at a leaf, skew 31.2 ps at
       SS, spare flops -5.9 to +15.3 ps off the register mean at SS
     - 298 buffers, 285 leaf drivers, no x12 at a leaf, skew 17.9 ps,
       spare flops -9.8 to +7.2 ps
   * - scan shift
     - 37 of 37 items, 16 chains of 256 and 257 flops
     - the same
   * - four-state reset
     - 30 of 30 items
     - the same
   * - equivalence of the routed netlist to the RTL, ``scan_en`` low
     - proved
     - proved
   * - decap capacitance, estimate
     - 16.37 pF (17.5)
     - 18.29 pF (17.53)

Each grade's views read back (33 items, and 4 of the GDS), and each timing
view matched the routed block in all 1,888 figures. The largest
difference was 2.38 ps at 904 ps (``lm_slot`` setup at FF, against
8.17 ps) and 1.92 ps at 813.8 ps (``lm_sym`` setup at FF, against
5.53 ps). ``rst_n`` differed by at most 0.10 ps in both grades. The
drop-in check found the two grades' abstracts and routed layouts equal
(5 items), and each grade's LEF and routed DEF equal to release 1.2's
(5 items each). The comparison, the readback, the drop-in check and the
release layout check each failed on their planted faults. The excerpts
are in ``runs/views``, sign-off's summaries in ``runs/signoff``, both
grades' tree reports in ``runs/tree`` and the area tables in
``runs/area``.

4. Not covered
==============

The SRAMs' power rests on their typical views' energy per clock edge. No
top-level flat timing was run. The decap's capacitance is an estimate,
and no dynamic IR drop was analysed.
