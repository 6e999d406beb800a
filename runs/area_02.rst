.. ==========================================================================
.. area_02.rst : levers of the area recovery, each through Vt recovery
.. ==========================================================================

######################################################
Run area-02: area levers judged on recovered layouts
######################################################

1. Run
======

Each lever below addresses a cause that run area-01 names. Each build
took one grade from synthesis through Vt recovery and the final netlist
in a clone of its own with an empty build folder, at the flow's threads
(4, and 8 for routing). ``make area-table`` gave its routed utilization
over the L, its Vt mix after recovery and its area by kind, and
``signoff run --only power,slack`` its standard cells' power
(``power_mw - macro_power_mw`` on the workload at TT), setup at SS and
hold at FF. The builds ran up to six at a time on the 15 cores.

The levers, by the cause that they address:

a. Synthesized logic, and repair's sizing on global routes for slack
   beyond its target (area-01, section 3): synthesis at its highest
   effort, and the router's own setting that has setup repair and timed
   placement give slack beyond the target for area and power.
b. Placement's buffers: as a, with timing-driven placement keeping none
   of its buffers and resizes (``-keep_resize_below_overflow 0``). Built
   at 904 ps and at 813.8 ps.
c. Cells larger than their paths need: synthesis at its highest effort,
   and ``repair_timing -recover_power 100`` with the 10 ps setup margin
   after hold repair on global routes, before detailed routing and Vt
   recovery. Built at 813.8 ps.
d. Repair's setup margin: as a, with 5 ps in place of 10 ps in repair
   after the tree and on global routes. In build a extraction read
   +2.8 ps (813.8 ps) and +9.7 ps (904 ps) more than the global-route
   estimate.
e. Hold cells on scan links (area-01, section 4): as a, with a stage
   after the tree that stitches each chain again leaf by leaf, keeping
   its flops, ends and spare pairs. Links across leaves fell from 2,257
   to 486 at 904 ps.
f. The cells that synthesis may take: as a, with the kit's thin xp cells
   open to synthesis and repair. Built again with a 5 ps repair margin
   (f5).
g. As f without a's setting for repair, which is the flow of release
   1.6 (commits 107f922 and bde3eaf).

2. Results
==========

The tables below give each build against release 1.5 (run signoff-17).
Setup and hold are sign-off's.

The 904 ps grade:

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 14 14 30

   * - Build
     - Utilization
     - Standard cells
     - Setup
     - Hold
     - SLVT and RVT after recovery
   * - 1.5
     - 54.59%
     - 12.898 mW
     - +19.8 ps
     - +11.2 ps
     - 3.62%, 71.90%
   * - a
     - 54.34%
     - 12.773 mW
     - +21.6 ps
     - +11.0 ps
     - 4.26%, 71.98%
   * - b
     - 54.32%
     - 12.750 mW
     - +22.8 ps
     - +9.8 ps
     - 3.17%, 73.87%
   * - d
     - 54.29%
     - 12.714 mW
     - +21.2 ps
     - +11.6 ps
     - 4.34%, 72.64%
   * - e
     - 54.33%
     - 12.858 mW
     - +21.8 ps
     - +11.1 ps
     - 2.70%, 73.88%
   * - f
     - 53.23%
     - 11.407 mW
     - +24.1 ps
     - +11.3 ps
     - 0.84%, 77.91%
   * - f5
     - 53.22%
     - 11.398 mW
     - +20.8 ps
     - +11.6 ps
     - 0.61%, 77.84%
   * - g
     - 53.12%
     - 11.105 mW
     - +24.3 ps
     - +11.3 ps
     - 0.57%, 77.58%

The 813.8 ps grade:

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 14 14 30

   * - Build
     - Utilization
     - Standard cells
     - Setup
     - Hold
     - SLVT and RVT after recovery
   * - 1.5
     - 55.13%
     - 14.758 mW
     - +20.0 ps
     - +11.2 ps
     - 5.87%, 64.89%
   * - a
     - 54.82%
     - 14.714 mW
     - +18.8 ps
     - +11.2 ps
     - 8.03%, 62.68%
   * - b
     - 54.80%
     - 14.794 mW
     - +19.5 ps
     - +11.5 ps
     - 6.78%, 64.26%
   * - c
     - 54.92%
     - 14.775 mW
     - +20.4 ps
     - +11.4 ps
     - 5.97%, 65.75%
   * - d
     - 54.77%
     - 14.688 mW
     - +20.3 ps
     - +11.5 ps
     - 8.07%, 62.49%
   * - e
     - 54.85%
     - 14.844 mW
     - +19.0 ps
     - +11.8 ps
     - 6.16%, 64.62%
   * - f
     - 53.54%
     - 12.751 mW
     - +20.5 ps
     - +11.3 ps
     - 4.54%, 65.36%
   * - f5
     - 53.53%
     - 12.724 mW
     - +22.0 ps
     - +10.8 ps
     - 5.05%, 65.43%
   * - g
     - 53.52%
     - 12.717 mW
     - +22.0 ps
     - +10.2 ps
     - 3.57%, 65.73%

3. What each lever did
======================

Synthesis at its highest effort (a) took 65 and 56 um2 off the
synthesized netlist, and a's repair setting left 23.9 ps before Vt
recovery at 813.8 ps where release 1.5 had 34.8 ps, with 20.46% SLVT
before recovery in place of 44.94%. Neither grade came near 54.00%: at
813.8 ps the synthesized netlist, its scan flops, the taps and macros
alone fill 53.30%.

Keeping placement's buffers out (b) removed them, and later stages put
the area back: at 813.8 ps placement's cells fell by 65 um2 and repair's
by 31 um2, while repair upsized the synthesized cells by 88 um2 more. Recovering power
before detailed routing (c) rebuilt 89 um2 of synthesized cells and
added 113 um2 more in repair than a. A 5 ps margin (d) saved 11 to
14 um2, within the spread of the tree between builds.

Stitching the chains by leaf (e) halved the hold cells, 50.3 to 28.0 um2
at 904 ps and 48.8 to 24.9 um2 at 813.8 ps, but the longer links loaded
the flops' outputs and repair upsized 14 and 41 um2 more of the
synthesized cells. The routed area changed by -2.7 and +7.9 um2, and the
stage was not kept.

The thin xp cells (f, g) took 270 to 310 um2 off each synthesized
netlist by the synthesis estimate, and the routed layouts fell by
1.1 and 1.3 points of the L against a. Build g's standard cells took
1.79 and 2.04 mW less than release 1.5's. Without a's repair setting (g)
the layouts were smaller still, so release 1.6 keeps the flow's repair as
it was. The 5 ps margin (f5) saved 3 um2 or less and was not kept
either.

4. Not covered
==============

Only g went through the whole sign-off (its layouts are those of runs
signoff-18 and seeds-02's seed 1). The other builds were judged on
power and slack alone, without DRC, LVS, views or the own checks. Build c
ran at 813.8 ps only. Each lever ran once: the spread between seeds (run seeds-02) is as
large as the differences between a, b, d and e. Lever e's stage and a's
setting were not committed.
