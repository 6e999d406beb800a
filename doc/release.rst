.. ==========================================================================
.. release.rst : release notes of fhtx 1.4
.. ==========================================================================

########################
fhtx release notes, 1.4
########################

1. Block
========

fhtx is the Vihuela-FHTX transmit precoding and beamspace compression
engine: one flat hardened ASAP7 block with eight SRAM macros, an L-shaped
outline of 216.27 x 144.18 um with the notch at the northeast, full scan in
16 chains and clock gating. It has two speed grades that drop into the same
place of the chip: the level ``fhtx`` at 1105.92 MHz (904 ps) and the level
``fhtx_1229`` at 1228.8 MHz (813.8 ps). Release 1.4 prepares the base
layers of both grades for a metal-only ECO, with spare cell groups and
decoupling cells, and keeps at least 9 ps of hold at FF in sign-off. The
outline, pins, macro places, periods, schedule and function are those of
release 1.3.

Release 1.4 is commit 6cadf8e on main. Both grades' layouts, sign-offs
and views come from one clean checkout with an empty build folder, run
signoff-15. It started at commit 6cd33e8, whose layout files 6cadf8e
keeps, and was brought to 6cadf8e after the 904 ps grade's sign-off, when
two own checks and the power breakdown met the spare cells for the first
time (run record signoff-15).
Release 1.3 is commit 91d8051 (run signoff-13) and stays buildable from
it. Release 1.2 is commit b27b9bc, release 1.1 commit 3579330 and release
1.0 commit 48a931b.

2. Changes from 1.3
===================

The changes follow the plan for an ECO-ready base (architecture plan,
section 11) and the faults found in it (design review table, section 9).
The table below gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Point of 1.3
     - Change in 1.4
     - Result (run signoff-15)
   * - The base layers held no spare cell, so a functional fix found after
       them would need a new base.
     - Spare groups of 18 cells on a 20 um grid over the logic, placed
       after global placement with their inputs tied low, and two flops
       on the scan chains behind the group's own clock gate, which the
       second flop holds closed (datasheet, section 15.1). ``make
       check-spares`` holds them on the placed layout in CI, ``make
       check-spares-final`` on the final layout at sign-off, and ``make
       check-spares-fault`` sees the check fail without one group.
     - 28 and 27 groups, every held
       cell within 15.2 and 15.3 um of a spare of each
       kind
   * - The fill stage placed plain fillers only.
     - Decap takes part of each row gap before detailed routing, half of
       it beside the lanes and lane sum and an eighth elsewhere
       (datasheet, section 15.2). ``make decap-estimate`` gives
       its capacitance as an estimate.
     - 7,149 and 7,188 decap cells, about
       16.8 and 16.5 pF
   * - The ECO stage removed every spacer before its repair, which would
       have taken the decap with it.
     - The ECO stage removes plain fillers by name. The floorplan check's
       decap item holds the final layout's decap count to the decap
       stage's, and ``make check-floorplan-decap-fault`` sees it fail
       without decap.
     - decap count kept through the ECO stage in both grades
   * - Sign-off held hold at FF only to 0, and signed off the 813.8 ps
       grade at +8.7 ps.
     - A goal holds ``hold_slack_ns`` to at least 0.009 ns in each level's
       configuration. It fails on release 1.3's 813.8 ps database (run
       hold-01). The ECO stage repairs hold to 11 ps instead of 8 ps, and
       Vt recovery keeps 12 ps instead of 9 ps, because sign-off read hold
       up to 1.2 ps under the flow (run spare-03).
     - +9.4 and +9.7 ps at FF
   * - The spares, the decap and the hold settings took the standard
       cells to 15.44 mW at 813.8 ps, over the goal of 15.264 mW (run
       spare-01), mostly through flops sized up by repair and hold cells.
     - Hold repair takes only the ends that miss its margin and may use
       the kit's delay cells, and repair sizes no scan flop above x2 (run
       spare-02).
     - 13.162 and 15.159 mW against 13.173 and
       15.264 mW
   * - The flow read the SDC before the extracted parasitics, so its port
       budgets stood 4 ps off sign-off's (design review, E8).
     - Every stage that times extracted wires reads the SDC again after
       them.
     - the flow's hold within 1.2 ps of sign-off's
   * - Vt recovery stopped where a swap moved hold or a limit on another
       cell.
     - It takes back the swaps on the clock leaves and nets of a hold path
       under its floor and the drivers of pins over a limit.
     - no stop in the builds since
   * - Coverage counted the second skid entry's load of a new beat as a
       branch never taken.
     - The entry's keep arm, which could never run, is removed (commit
       961e075).
     - 99.57% of lines and 99.06% of
       branches

The coverage point of the skid entry was the entry's keep arm, the first
arm of its if and else-if chain, which the simulator's coverage reports
under the label of the else-if. That arm only assigned the entry to
itself, and it could never run, because the entry's gated clock ticks only
when a beat arrives, and a beat never arrives while the entry must keep
its own (the assertion at the end of the output module). The load of a
new beat was taken 295 times in the bench. In a trial run on the changed
RTL, coverage rose from 99.281% (690 of 695) to 99.567% (690 of 693) of
lines and from 98.598% (211 of 214) to 99.061% (211 of 213) of branches.
The entry behaves as before.

The spares' cost was measured on both grades before the decap and the
hold settings went in (run spare-01), because release 1.3 met its
standard-cell power goal by 0.31 and 0.23 mW.

3. Signed off
=============

The whole sign-off gives SIGNOFF PASS with ``--record`` for each
level in modes ``func`` and ``shift`` at SS, TT and FF, with the goals of
releases 1.3 and 1.4, and every own check passed on each final netlist and DEF. The table below gives
the main figures of run signoff-15.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or goal
     - ``fhtx``, 904 ps
     - ``fhtx_1229``, 813.8 ps
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup slack, func at SS
     - at least 0
     - +21.1 ps (+20.8 in 1.3)
     - +19.6 ps (+21.1 in 1.3)
   * - hold slack at FF, both modes
     - at least 9 ps
     - +9.4 ps (+9.9 in 1.3)
     - +9.7 ps (+8.7 in 1.3)
   * - block power at TT on the workload
     - at most 70.878 and 79.265 mW
     - 67.742 mW (67.447 in 1.3)
     - 75.721 mW (75.593 in 1.3)
   * - standard cells' power
     - at most 13.173 and 15.264 mW
     - 13.162 mW (12.865 in 1.3)
     - 15.159 mW (15.032 in 1.3)
   * - SRAMs' power
     - reported
     - 54.580 mW (54.582 in 1.3)
     - 60.563 mW (60.562 in 1.3)
   * - throughput
     - at least 132.196 and 146.853 REs per us
     - 132.86 (132.86 in 1.3)
     - 147.59 (147.59 in 1.3)
   * - spare groups and cells
     - reported
     - 28 and 504
     - 27 and 486
   * - utilization over the L, routed, with and without the spares
     - 54%, outline fixed
     - 54.38% and 54.11% (54.23% in 1.3)
     - 55.08% and 54.82% (54.92% in 1.3)
   * - decap cells and capacitance (estimate)
     - reported
     - 7,149 and 16.8 pF
     - 7,188 and 16.5 pF
   * - SLVT, LVT and RVT after recovery
     - SLVT at most 32%, RVT at least 30%
     - 4.12%, 25.74% and 70.14%
     - 6.91%, 30.53% and 62.56%
   * - cell leakage at TT, before and after recovery
     - reported
     - 45.4 and 23.1 uW
     - 63.0 and 35.1 uW
   * - cells, synthesized and routed
     - reported
     - 24,650 and 27,715
     - 26,316 and 29,674

4. Weaknesses
=============

The points below are weaker than the figures above suggest.

- The spare check holds only the cells in the standard-cell area to its
  bound. Cells of the held units that the placer put in SRAM channels,
  mostly sorter and scaler cells in the channel between the two beam grid
  SRAMs and a few cells of the lanes in the weight channels, have no group
  of their own. They number 611 and
  578, and the farthest lies 75.5 and
  91.7 um from a spare of its kind.
- The reach bound is 16 um, the half diagonal of the 20 um grid and half a
  group's width, where the architecture plan (section 11) asked for about
  15 um.
- The decap's capacitance is an estimate from the cells' devices and the
  typical model, and no dynamic IR drop was analysed. Sign-off charges no
  leakage for the decap, because the kit has no Liberty view of it.
- Every spare is RVT, and a metal-only change cannot swap a cell's Vt, so
  a fix on a tight path of the lanes may lack the speed it needs.
- Coverage still lists two points of the lane sum as never taken. They
  look like the skid entry's case and were not investigated.
- The standard cells' power goal is met by 0.011 and
  0.105 mW. Builds of one design differed by up to 0.19 mW
  in the clock tree alone in release 1.3, so each release must be
  measured again.
- Hold at FF is held to 9 ps in sign-off to allow for the 4 to 6 ps that
  flat timing at a top may lose. That loss is taken from the sign-off
  notes, and no flat timing of a top was run.
- The SRAMs have typical-only timing views, so SRAM paths, the SRAMs'
  power and the IR drop near them are estimates at every corner. The
  SRAMs' clock-gate saving rests on the views' energy on every edge.
- The views' tolerance is wider than any difference it found, and it
  rests on each table growing or falling steadily between index points,
  which the comparison checks at the index points only.
- The LEF abstract is a rectangle with the notch obstructed on every layer
  but an M6 strip in front of the framer pins, not a true cut-out.

5. Views
========

``make views`` builds a grade's hand-off views from the routed files of its
layout (``make route`` or ``make signoff`` first), reads each one back, and
compares each timing view with the routed block: GDS, LEF abstract, Liberty
in ``func`` at SS, FF and TT and in ``shift`` at SS and FF, the routed
netlist, SPEF for each corner and the SDC of each mode. It also sees the
comparison fail on a copy of a view with two moved arcs, and ``make
views-fault`` sees the readback fail on a broken SPEF. The 904 ps grade's
views are in ``build/views`` with names ``fhtx*``, and the 1228.8 MHz
grade's in ``build/fhtx_1229/views`` with names and library names
``fhtx_1229*``. ``make views-all`` builds both, runs the drop-in check and
tries the integration notes' derates on both. The integration notes
describe the views, pins, budgets and clocking.

6. Not run
==========

- No top-level flat timing: the views are compared with the block alone,
  in a top that holds nothing else.
- No SRAM layout, model or timing beyond the kit's abstracts and typical
  views; the LVS check traces metal to the SRAMs' pins only, and the kit
  has no antenna rules.
- No dynamic IR drop and no glitch power; the power figure comes from a
  simulation without cell delays, and no saving is claimed for glitches.
- The LEF carries no antenna information.
- The TT view, meant for power, carries the block's leakage but no
  internal or switching power, and is not compared with the block.
- No lane datapath of another operand order was written: at five lanes
  the weights change in every cycle whatever the order, and the held
  operands of lanes 2 to 4 took the wasted slots. ``LANES`` stays 5.
- No power was measured at other corners, in mode ``shift`` or on other
  traffic than the bench's workload.
- No metal-only ECO was made on the base of release 1.4, because no
  change was asked for.

7. Release 1.3
==============

Release 1.3 is commit 91d8051 on main, signed off in run signoff-13 from
a clean checkout of that commit and repeated in run signoff-14. It is a
power recovery of both grades of release 1.2, with the same outline,
pins, macro places, periods and schedule. Its notes follow as written
for that release.

7.1 Changes from 1.2
--------------------

The changes come from the power breakdown of release 1.2 (run power-00)
and are judged by three goals in each level's sign-off configuration. The
table below gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Point of 1.2
     - Change in 1.3
     - Result (run signoff-13)
   * - Every SRAM's clock ran in every cycle, and the SRAMs' views charge
       1.345 pJ on each edge, selected or not.
     - A clock gate per weight bank, open while the bank is active or a
       write to it is pending, and one per grid SRAM on its chip enable
       (commit 9286d6f).
     - the SRAMs' power from 64.887 to 54.582 mW and from 72.005 to
       60.562 mW
   * - The output's head and skid entries and the lane sum's carry were
       clocked in every cycle, and lanes 2 to 4 switched on products that
       the lane sum drops in the last lane cycle.
     - A clock gate on each output place and on the carry, and a lane
       without a pair keeps its weight and layer (commits 038592a and
       91d8051).
     - the standard cells from 13.867 to 12.865 mW and from 16.068 to
       15.032 mW
   * - Sign-off reported power without a bound.
     - Each level's configuration holds ``power_mw`` to 90%, the standard
       cells to 95% and ``bench_msps`` to 99.5% of release 1.2's figures.
       Each goal was seen to fail on release 1.2 (run power-01).
     - all three goals met in both grades
   * - The measurement and the layout's outline, pins and macro places
       were held to the last release by nothing but review.
     - ``make check-measurement`` compares the power measurement's
       settings, and ``make check-release-layout`` each grade's LEF and
       final DEF, with release 1.2's. Both fail on planted faults.
     - equal to release 1.2 in both grades
   * - The floorplan check asked for the tallest outline at 54%, and the
       904 ps grade's clock pin followed its placement.
     - The check holds both grades to release 1.2's outline and reports
       utilization, and the clock pin keeps release 1.2's place.
     - 54.23% and 54.92% of the L, outline and clock pin as in release
       1.2
   * - CI had 22 steps.
     - CI adds the power breakdown's test, the measurement check with its
       faults on both grades and the release layout check of both placed
       layouts.
     - 28 steps passed from a clean checkout of 91d8051 in 935 s, beside
       run signoff-13

Four more trials were not kept: synthesis weighted for power
(run power-04), a tree without its largest leaf buffer (run power-05,
failed on hold) and larger leaf clusters (run power-07), and sizing down
with spare slack before Vt recovery (run power-06). Each saved less than
the spread between builds or cost a margin.

7.2 Signed off
--------------

The whole sign-off gives SIGNOFF PASS with ``--record`` for each level in
modes ``func`` and ``shift`` at SS, TT and FF, with the goals of release
1.3 met, and every own check passes on each final netlist and DEF. The
table below gives the main figures of run signoff-13.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or goal
     - ``fhtx``, 904 ps
     - ``fhtx_1229``, 813.8 ps
   * - setup slack, func at SS
     - at least 0
     - +20.8 ps
     - +21.1 ps
   * - hold slack at FF, both modes
     - at least 0
     - +9.9 ps
     - +8.7 ps
   * - block power at TT on the workload
     - at most 90% of release 1.2's (70.878 and 79.265 mW)
     - 67.447 mW (78.754 in 1.2)
     - 75.593 mW (88.073 in 1.2)
   * - standard cells' power
     - at most 95% of release 1.2's (13.173 and 15.264 mW)
     - 12.865 mW (13.867 in 1.2)
     - 15.032 mW (16.068 in 1.2)
   * - SRAMs' power
     - reported
     - 54.582 mW (64.887 in 1.2)
     - 60.562 mW (72.005 in 1.2)
   * - throughput and PRB latency
     - at least 99.5% of release 1.2's, at most 36 cycles
     - 132.86 per us, 31 cycles
     - 147.59 per us, 31 cycles
   * - static IR drop, VDD and VSS
     - at most 3%
     - 0.71% and 0.60%
     - 0.55% and 0.75%
   * - die area (bounding box of the L)
     - at most 31,600 um2
     - 31,182 um2
     - 31,182 um2
   * - utilization over the L, routed
     - 54%, outline fixed
     - 54.23%
     - 54.92%
   * - SLVT and RVT after recovery
     - at most 32%, at least 30%
     - 3.89% and 73.15%
     - 7.20% and 63.10%
   * - cell leakage at TT, before and after recovery
     - reported
     - 44.2 and 22.1 uW
     - 66.4 and 36.2 uW
   * - cells, synthesized and routed
     - reported
     - 24,574 and 27,498
     - 25,909 and 29,254
   * - router markers
     - none
     - 0
     - 0

7.3 Listed misses and weaknesses
--------------------------------

No item of the sign-off or of the own checks fails in either grade, and the
pending list is empty. The points below are weaker than the figures above
suggest.

- The standard cells' goal is met by 0.31 mW (2.3%) at 904 ps and 0.23 mW
  (1.5%) at 813.8 ps. Builds of one design differed by up to 0.19 mW in
  the clock tree alone (runs power-04 and power-07), so a change of the RTL
  or of the flow can take a grade over its bound, and each release must be
  measured again.
- The SRAMs' saving (10.3 and 11.4 mW) rests on the timing views' energy
  of 1.345 pJ on every clock edge, selected or not. A compiled SRAM's
  deselected clock energy can be lower, and the saving with it.
- Hold at FF is 9.9 ps (904 ps) and 8.7 ps (813.8 ps) in sign-off. The flow
  keeps 9 ps in its own timing after Vt recovery (10.1 and 9.3 ps there) and
  the ECO stage aims at 8 ps, which allows for the 4 to 6 ps that flat
  timing at a top may lose. That loss is taken from the sign-off notes, not
  measured: no flat timing of a top was run.
- The clock check's port paths, which count the budgets from the mean
  clock arrival as sign-off does, give ``fh_ready`` +13.0 ps at SS in the
  904 ps grade (+23.2 ps in release 1.2), to the first skid entry's
  load, where the flow's own worst slack after Vt recovery is +15.8 ps and
  sign-off's worst setup +20.8 ps.
- Sign-off's coverage counts three branches as never taken. One of them,
  the second skid entry's load, was seen taken in a trial with a display,
  and why coverage misses it was not found (verification plan, section 4).
- A clock gate's mutant that holds its enable open only moves power, so no
  test can catch it; one was drawn and proved equivalent. Two mutants
  survive in each grade, as in release 1.2, both explained in the
  verification plan.
- The grades share one RTL, so a fault in it is in both; the bench,
  coverage and mutants ran on each grade's elaboration, which are the
  same, at each grade's period.
- The SRAMs have typical-only timing views, so SRAM paths, the SRAMs' power
  and the IR drop near them are estimates at every corner.
- The views' tolerance rests on each table growing or falling steadily
  between index points, which the comparison checks at the index points
  only, so an arc wrong by less than its tolerance passes.
- The top must derate the view's cell by 0.95 and 1.05 (integration notes,
  section 8): the clock-to-output arcs hold no on-chip variation.
- The LEF abstract is a rectangle with the notch obstructed on every layer
  but an M6 strip in front of the framer pins, not a true cut-out.
