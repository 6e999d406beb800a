.. ==========================================================================
.. release.rst : release notes of fhtx 1.7
.. ==========================================================================

########################
fhtx release notes, 1.7
########################

1. Block
========

fhtx is the Vihuela-FHTX transmit precoding and beamspace compression
engine: one flat hardened ASAP7 block with eight SRAM macros, an L-shaped
outline of 211.032 x 140.670 um with the notch at the northeast, full scan
in 16 chains and clock gating. It has two speed grades that drop into the
same place of the chip: the level ``fhtx`` at 1105.92 MHz (904 ps) and the
level ``fhtx_1229`` at 1228.8 MHz (813.8 ps). Release 1.7 drops a
configuration beat taken at the first edge of a reset, as the interface
specification asks, and has four lanes, as planned, in an outline sized
again for them. The periods and the rate are those of release 1.6, and
the PRB latency is 32 cycles.

Release 1.7 is commit 77413c8 on main. Both grades' layouts, sign-offs
and views come from one clean checkout of it with an empty build folder,
run signoff-19. The commits after it change no RTL, constraint or layout
setting: they add the testbench's runs at three and five lanes to CI
(``make check-lanes``, with a planted fault, run lanes-01) and change
documents and run records. Release 1.6 is commit 6733db4 (run signoff-18) and stays
buildable from it. Release 1.5 is commit 81dbfe7, release 1.4 commit
6cadf8e, release 1.3 commit 91d8051, release 1.2 commit b27b9bc, release
1.1 commit 3579330 and release 1.0 commit 48a931b.

2. Changes from 1.6
===================

The table below gives the changes, with the design review table's rows
(section 12) that cover them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Point of 1.6
     - Change in 1.7
     - Result (run signoff-19)
   * - A configuration beat taken at the first edge that samples
       ``rst_n`` low was written into the bank inactive at that edge,
       because its write enable had no reset term (R1).
     - The write enable waits for the input unit to leave reset. The
       testbench's EDGE event and the case ``edge`` (runs plain,
       ``+seed=5`` and ``+hold=300``) offer beats at the first reset edge.
     - the case fails on release 1.6's RTL and passes on release 1.7's
       (run edge-01), and passes in every sign-off bench and netlist
       simulation
   * - ``LANES`` was 5, about 4,400 cells for one cycle of latency that
       the bound of 36 does not need (R2).
     - ``LANES`` is 4. The PRB latency is 32 cycles, the rate one RE
       every 8 cycles.
     - 20,126 and 20,758 synthesized cells (24,853 and 26,431); standard
       cells' power 9.088 and 10.361 mW (11.105 and 12.717)
   * - The outline was sized at 54% from the five-lane area.
     - The outline is sized again for 54% from the routed four-lane area,
       and the weight row's 8 um channels stop it at 521 rows
       (211.032 x 140.670 um, notch corner 126.630, 77.490 um). The
       layout checks take release 1.7's outline, pins and macro places
       as their reference, and the power measurement is held to a
       snapshot of release 1.7.
     - utilization over the L 53.15% and 53.43% routed, die 29,686 um2
       (31,182); run outline-01
   * - Sign-off takes at most twelve bench runs, and the new case made
       fifteen (R3).
     - The seed variants of stalls, reset and extremes run as a second
       bench of the same top, for coverage and mutants.
     - coverage 100% of 668 lines and 202 branches, mutants 29 of 30 and
       19 of 20
   * - On the new outline the router dropped a via beside the framer pins
       67 nm from the notch edge, which sign-off's routing check failed.
     - M5 and M7 are blocked in a 0.15 um strip along the notch edge over
       the framer pins' pocket.
     - routing 6 of 6 in both grades, no router marker

3. Signed off
=============

The whole sign-off gives SIGNOFF PASS with ``--record`` for each level in
modes ``func`` and ``shift`` at SS, TT and FF, with the goals of releases
1.3 to 1.6, and every own check passed on each final netlist and DEF. The
table below gives the main figures of run signoff-19, with release 1.6's
(run signoff-18) in brackets.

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
     - at least 15 ps
     - +24.0 ps (+24.3)
     - +19.6 ps (+22.0)
   * - hold slack at FF, both modes
     - at least 9 ps
     - +11.3 ps (+11.3)
     - +10.2 ps (+10.2)
   * - PRB latency
     - at most 36 cycles
     - 32 cycles (31)
     - 32 cycles (31)
   * - utilization over the L, routed, with and without the spares
     - at most 54.00%
     - 53.15% and 52.81% (53.12% and 52.75%)
     - 53.43% and 53.07% (53.52% and 53.13%)
   * - die area
     - at most 31,600 um2
     - 29,686 um2 (31,182)
     - 29,686 um2 (31,182)
   * - standard cells' area
     - reported
     - 3,309.0 um2 (3,939.9)
     - 3,373.9 um2 (4,038.5)
   * - block power at TT on the workload
     - at most 70.878 and 79.265 mW
     - 63.813 mW (65.695)
     - 71.044 mW (73.288)
   * - standard cells' power
     - at most 12.98 and 15.07 mW
     - 9.088 mW (11.105)
     - 10.361 mW (12.717)
   * - clock network's power
     - target: at most 1.647 and 1.969 mW
     - 1.610 mW (1.501)
     - 1.736 mW (1.814)
   * - throughput
     - at least 132.196 and 146.853 REs per us
     - 132.86 (132.86)
     - 147.59 (147.59)
   * - spare groups, grid and channel, and cells
     - reported
     - 23, 11 and 612 (26, 12 and 684)
     - 24, 11 and 630 (27, 13 and 720)
   * - farthest logic cell from a spare
     - at most 16 um
     - 14.1 um (15.2)
     - 14.1 um (14.8)
   * - decap cells and capacitance (estimate)
     - reported
     - 5,715 and 14.4 pF (6,937 and 16.4 pF)
     - 5,939 and 14.1 pF (7,691 and 18.3 pF)
   * - SLVT, LVT and RVT after recovery
     - SLVT at most 32%, RVT at least 30%
     - 1.72%, 19.08% and 79.20%
     - 3.48%, 28.57% and 67.94%
   * - cells, synthesized and routed
     - reported
     - 20,126 and 23,274 (24,853 and 28,603)
     - 20,758 and 24,035 (26,431 and 29,885)
   * - clock tree buffers
     - reported
     - 356 (265)
     - 318 (298)
   * - coverage of lines and branches
     - at least 90%
     - 100% and 100% (100% and 100%)
     - 100% and 100% (100% and 100%)

4. Weaknesses
=============

The points below are weaker than the figures above suggest.

- Utilization over the L is 53.15% and 53.43%, under the requirements'
  54%. The weight row west of the notch needs 8 um channels, which the
  outline keeps only from 521 rows, where 519 rows would reach 54%.
- The seed variants ``+test=stalls +seed=2``, ``+test=reset +seed=3`` and
  ``+test=extremes +seed=4`` run as a second bench, which counts for
  coverage and mutants but not for the netlist simulations or at a
  release, because sign-off takes at most twelve runs in the design
  file.
- Of the case ``edge``'s five beats at a reset edge, only the two
  configuration beats reach the mended fault; the three REs show that a
  dropped RE has no effect. In its seeded and held runs no PRB's latency
  is checked (run edge-01).
- The bound of 52 cycles for the interlocks after a stall (interface
  specification, section 3) comes from the scaler's read sequence and a
  simulation with random stalls, and is not proved.
- Hold at FF at 813.8 ps is +10.2 ps against the 9 ps goal, and one
  build on the new outline before the pins change read +9.9 ps (run
  outline-01).
- No seed spread was run at four lanes. The placed allowances for growth
  after placement (135 and 130 um2) come from release 1.6's seeds, and
  the released builds grew 81.4 and 100.7 um2.
- The clock tree at 904 ps has 356 buffers against 265 in release 1.6,
  and why was not looked into. Its power meets release 1.5's target
  (1.610 against 1.647 mW).
- The thin xp cells are barred in the platform's own flow. Here they pass
  sign-off's DRC and LVS and leave no router marker in either grade, but
  no other router or deck has laid them out or checked them.
- The reach bound is 16 um, the half diagonal of the 20 um grid and half a
  group's width, where the architecture plan (section 11) asked for about
  15 um. The spare check tells tree cells from logic by their names.
- Every spare is RVT, and a metal-only change cannot swap a cell's Vt, so
  a fix on a tight path of the lanes may lack the speed it needs. The
  spare gate's enable comes from the group's second flop, not from a tie
  (design review table, E6).
- The decap's capacitance is an estimate from the cells' devices and the
  typical model, and no dynamic IR drop was analysed. Sign-off charges no
  leakage for the decap, because the kit has no Liberty view of it.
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
- Two mutants survive in each grade, the lane sum's RE index condition
  and ``u_input.list_pending`` stuck at 0 (verification plan, section 4).
- Sign-off's bench, coverage and mutants run at the released four lanes
  only. Three and five lanes get the testbench's fifteen runs on the RTL
  in an own check, with no coverage, mutants, synthesis or layout
  (verification plan, sections 3 and 4).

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
the check against release 1.7's layout summary, and tries the integration
notes' derates on both. In run signoff-19 every one of the 1,888 figures
of each grade was within tolerance, the largest difference 0.735 ps. The
integration notes describe the views, pins, budgets and clocking.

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
- No power was measured at other corners, in mode ``shift`` or on other
  traffic than the bench's workload.
- No seed spread and no repeat build of release 1.7.
- No metal-only ECO was made on the base of release 1.4 to 1.7, because
  no change was asked for as an ECO, and no ECO script or patch is in the
  tree.

7. Release 1.6
==============

Release 1.6 is commit 6733db4 on main, signed off in run signoff-18 from
one clean checkout with an empty build folder, and stays buildable from
it. It had five lanes and the outline of release 1.2.

7.1 Changes from 1.5
--------------------

The changes follow the plan for area recovery (architecture plan, section
13) and the faults found in it (design review table, section 11). The
table below gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Point of 1.5
     - Change in 1.6
     - Result (run signoff-18)
   * - The area after each stage of the layout was not known.
     - ``make area-table`` gives the standard cells' area and count after
       every stage by kind, with the Vt mix and the utilization over the
       L, and checks each stage's count and area against the stage's own
       figures. ``make area-table-fault`` sees it fail on a stage list
       without one cell.
     - release 1.5's tables (run area-01) and release 1.6's in
       ``runs/area/``
   * - The synthesized netlist with its scan flops held 91% of the routed
       standard cells, and synthesis took no cell thinner than x1 (run
       area-01).
     - Synthesis runs at its highest effort, and the kit's thin xp cells
       are open to synthesis and to repair. Five other levers were built
       through Vt recovery and not kept (run area-02).
     - standard cells 3,939.9 and 4,038.5 um2 (4,305.3 and 4,437.1); their
       power 11.105 and 12.717 mW (12.898 and 14.758)
   * - Both grades filled 54.59% and 55.13% of the L after routing, and the
       floorplan check held utilization only from below.
     - The check holds ``utilization_placed_LEVEL``, with the grade's
       growth after placement (135 and 130 um2), and
       ``utilization_routed_LEVEL`` to at most 54.00%. The former lower
       bound is a note only. A copy of the layout with every scan flop at
       x4 must fail, placed in CI and final in ``make signoff``.
     - 53.12% and 53.52% routed; at most 53.12% and 53.64% over three
       placement seeds (run seeds-02); the items fail on release 1.5's
       layouts (run checks-01)
   * - Sign-off held setup at 0 ps, so a lower margin in repair could be
       spent with nothing failing.
     - Each level's configuration has a goal ``setup_slack_ns`` of at
       least 0.015.
     - +24.3 and +22.0 ps; the goal fails with its bound raised above
       release 1.5's slack (run checks-01)
   * - A spare group's two flops could fall into two blocks of the scan
       stitch, which stopped a 904 ps build with the new synthesis.
     - The second flop joins the first one's block, in exchange for the
       nearest flop of that block that is no spare, so chain lengths stay.
     - 16 chains of 256 to 257 flops in both grades

7.2 Signed off
--------------

The whole sign-off gives SIGNOFF PASS with ``--record`` for each level in
modes ``func`` and ``shift`` at SS, TT and FF, with the goals of releases
1.3 to 1.6, and every own check passed on each final netlist and DEF. The
table below gives the main figures of run signoff-18, with release 1.5's
(run signoff-17) in brackets.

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
     - at least 15 ps
     - +24.3 ps (+19.8)
     - +22.0 ps (+20.0)
   * - hold slack at FF, both modes
     - at least 9 ps
     - +11.3 ps (+11.2)
     - +10.2 ps (+11.2)
   * - utilization over the L, routed, with and without the spares
     - at most 54.00%
     - 53.12% and 52.75% (54.59% and 54.21%)
     - 53.52% and 53.13% (55.13% and 54.74%)
   * - standard cells' area
     - reported
     - 3,939.9 um2 (4,305.3)
     - 4,038.5 um2 (4,437.1)
   * - block power at TT on the workload
     - at most 70.878 and 79.265 mW
     - 65.695 mW (67.478)
     - 73.288 mW (75.320)
   * - standard cells' power
     - at most 12.98 and 15.07 mW
     - 11.105 mW (12.898)
     - 12.717 mW (14.758)
   * - clock network's power
     - target: at most 1.647 and 1.969 mW
     - 1.501 mW (1.601)
     - 1.814 mW (1.763)
   * - throughput
     - at least 132.196 and 146.853 REs per us
     - 132.86 (132.86)
     - 147.59 (147.59)
   * - spare groups, grid and channel, and cells
     - reported
     - 26, 12 and 684 (28, 12 and 720)
     - 27, 13 and 720 (28, 12 and 720)
   * - farthest logic cell from a spare
     - at most 16 um
     - 15.2 um (14.8)
     - 14.8 um (14.7)
   * - decap cells and capacitance (estimate)
     - reported
     - 6,937 and 16.4 pF (7,476 and 17.5 pF)
     - 7,691 and 18.3 pF (7,404 and 17.5 pF)
   * - SLVT, LVT and RVT after recovery
     - SLVT at most 32%, RVT at least 30%
     - 0.57%, 21.85% and 77.58%
     - 3.57%, 30.70% and 65.73%
   * - cells, synthesized and routed
     - reported
     - 24,853 and 28,603 (24,822 and 28,490)
     - 26,431 and 29,885 (25,715 and 29,433)
   * - coverage of lines and branches
     - at least 90%
     - 100% and 100% (100% and 100%)
     - 100% and 100% (100% and 100%)


7.3 Listed weaknesses
---------------------

The points below are weaker than the figures above suggest.

- The thin xp cells are barred in the platform's own flow. Here they pass
  sign-off's DRC and LVS and leave no router marker in either grade, but
  no other router or deck has laid them out or checked them.
- Hold at FF at 813.8 ps is +10.2 ps, 1.0 ps less than in release 1.5,
  and one seed build read +9.9 ps (run seeds-02), against the 9 ps goal.
- The spare stage places a grid group only where 20 logic cells lie
  within reach, so the groups follow the placement: 38 at 904 ps against
  40 in release 1.5, and 37 to 40 over the seeds. Every logic cell stays
  within 16 um of a spare of each kind, at most 15.2 um.
- Utilization leaves 0.48 points (119 um2) at 813.8 ps and 0.88 points at
  904 ps, and the seed builds came within 0.36 points. A change that adds
  cells after synthesis has little room at 813.8 ps.
- The layout's figures move between builds of one design: over three
  seeds the tree held 265 to 299 cells and the growth after placement
  87 to 133 um2 (run seeds-02). The released layouts repeat exactly from
  the same files at the flow's threads (run repeat-01).
- Tree-01's build that once gave another tree was not explained. The
  tree stage repeats at 4 and 8 threads from one database, so an input of
  that build must have differed, and it was not kept (run repeat-01).
- The reach bound is 16 um, the half diagonal of the 20 um grid and half a
  group's width, where the architecture plan (section 11) asked for about
  15 um. The spare check tells tree cells from logic by their names.
- Every spare is RVT, and a metal-only change cannot swap a cell's Vt, so
  a fix on a tight path of the lanes may lack the speed it needs. The
  spare gate's enable comes from the group's second flop, not from a tie
  (design review table, E6).
- The decap's capacitance is an estimate from the cells' devices and the
  typical model, and no dynamic IR drop was analysed. Sign-off charges no
  leakage for the decap, because the kit has no Liberty view of it.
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
- Two mutants survive in each grade, the lane sum's RE index condition
  and ``u_input.list_pending`` stuck at 0 (verification plan, section 4).

7.4 Points traced from 1.5
--------------------------

Release 1.5 left two points unexplained, and both were traced.

At 813.8 ps one chain link changed between runs signoff-16 and signoff-17
took the Vt mix before recovery from 31.33% to 44.94% SLVT. The area
table of both builds shows the global-route stage taking the share from
22.45% to 45.23% in signoff-17, against 23.46% to 31.52% in signoff-16.
Its repair began above the 10 ps setup margin, but before detailed
routing the router sizes every cell together for slack and area, and in
signoff-17 that step moved 1,651 cells to a larger footprint, for
+48.9 um2 in the stage. Vt recovery put the Vt back but kept the sizes
(run area-01).

Tree-01's build that once gave 309 buffers was not repeated. The tree
stage gave the same tree at 4 and 8 threads from one database, equal to
signoff-17's, and whole builds of one commit repeated exactly, so that
build must have started from another input (run repeat-01).


8. Release 1.5
==============

Release 1.5 is commit 81dbfe7 on main, signed off in run signoff-17 from
one clean checkout with an empty build folder, and stays buildable from
it.

8.1 Changes from 1.4
--------------------

The changes follow the plan for the clock tree and spare reach
(architecture plan, section 12) and the faults found in it (design review
table, section 10). The table below gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Point of 1.4
     - Change in 1.5
     - Result (run signoff-17)
   * - The tree builder aimed its leaves at 33 ps of slew with up to 64
       sinks, so that 94 and 104 of the x12 buffers drove clock pins.
       Repair after the tree changed none of its cells (run tree-01).
     - Leaves of x4 to x8 aimed at 60 ps at SS, at most 40 sinks within
       30 um, and a trunk of x4 to x8 under an x12 root (datasheet,
       section 16). ``make tree-report`` reports the tree after the
       builder and on the final netlist.
     - No x12 buffer at a leaf but the heads of 2 gated branches at
       904 ps and none at 813.8 ps; clock network 1.601 and 1.763 mW
       (1.905 and 2.198)
   * - One build was judged against goals whose margin was the builds'
       spread.
     - Both trees built over three placement seeds per grade (run
       seeds-01), and a second goal on the standard cells at 12.98 and
       15.07 mW, release 1.3's bounds less 0.19 mW.
     - 12.898 and 14.758 mW; over three seeds 12.794 to 12.896 and
       14.558 to 15.016 mW (run seeds-01); the goals fail on release
       1.4's layouts at 13.162 and 15.159 mW (run goals-01)
   * - 611 and 578 cells in the SRAM channels stood up to 75.5 and
       91.7 um from a spare.
     - 12 spare groups in the channels of each grade, six rows tall
       between the SRAMs' pin lanes, and the reach check over every logic
       cell of the block. ``make check-spares-channel-fault`` sees it fail
       without group ``spare_ch1_0``.
     - every logic cell within 14.8 and 14.7 um of a spare of each kind,
       14.0 um in the channels, and the check fails without
       ``spare_ch1_0``
   * - Two branch points of the lane sum's carry were never taken.
     - The carry's gate opens on ``prod_valid && !ends`` and the carry
       loads at every edge of its clock, with no arm that cannot run
       (verification plan, section 4).
     - coverage 100% of 687 lines and 210 branches
   * - ``scan_en`` could meet a spare group's gate at the port, which
       sign-off fails, once the channel groups moved the placement.
     - After placement repair, loads of the port that are not buffers go
       behind a buffer of their own.
     - sign-off's port-buffer item passes in both grades
   * - Vt recovery stopped on a seed build with hold 0.2 ps under its
       floor on the input ports, with no swap to take back.
     - It also takes back swaps on the clock path of the register that
       the SDC names as the ports' reference pin.
     - Vt recovery completes in both grades of the release, and it
       finished the seed build that had stopped (run seeds-01)
   * - The scan stitch ordered flops by place alone, and at 813.8 ps it
       put a functional flop between the two flops of group
       ``spare_ch2_0``. Sign-off's equivalence check then left the first
       spare flop's next state undecided (run equiv-01).
     - The stitch keeps each group's two flops together in one chain,
       first flop first, with chain lengths and ends unchanged. The spare
       check holds each first flop to its second flop's scan input, and
       ``make check-spares-chain-fault`` sees it fail on a functional flop
       stitched between ``spare_3_1``'s flops.
     - every register's next state proved in both grades, 4,064 and
       4,066; the 904 ps layout unchanged
   * - The Vt check held its limits before recovery too, where the
       813.8 ps grade read 44.94% SLVT once its layout changed.
     - The limits bind the recovered database, which is signed off, and
       the database before recovery is reported without them.
     - SLVT 3.62% and 5.87% after recovery; the planted fault fails


8.2 Signed off
--------------

The whole sign-off gives SIGNOFF PASS with ``--record`` for each level in
modes ``func`` and ``shift`` at SS, TT and FF, with the goals of releases
1.3 to 1.5, and every own check passed on each final netlist and DEF. The
table below gives the main figures of run signoff-17, with release 1.4's
(run signoff-15) in brackets.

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
     - +19.8 ps (+21.1)
     - +20.0 ps (+19.6)
   * - hold slack at FF, both modes
     - at least 9 ps
     - +11.2 ps (+9.4)
     - +11.2 ps (+9.7)
   * - block power at TT on the workload
     - at most 70.878 and 79.265 mW
     - 67.478 mW (67.742)
     - 75.320 mW (75.721)
   * - standard cells' power
     - at most 12.98 and 15.07 mW
     - 12.898 mW (13.162)
     - 14.758 mW (15.159)
   * - clock network's power
     - target: at most 1.647 and 1.969 mW
     - 1.601 mW (1.905)
     - 1.763 mW (2.198)
   * - throughput
     - at least 132.196 and 146.853 REs per us
     - 132.86 (132.86)
     - 147.59 (147.59)
   * - spare groups, grid and channel, and cells
     - reported
     - 28, 12 and 720 (28, none and 504)
     - 28, 12 and 720 (27, none and 486)
   * - farthest logic cell from a spare
     - at most 16 um
     - 14.8 um, every cell held (15.2 um, channels not held)
     - 14.7 um, every cell held (15.3 um, channels not held)
   * - utilization over the L, routed, with and without the spares
     - 54%, outline fixed
     - 54.59% and 54.21% (54.38% and 54.11%)
     - 55.13% and 54.74% (55.08% and 54.82%)
   * - decap cells and capacitance (estimate)
     - reported
     - 7,476 and 17.5 pF (7,149 and 16.8 pF)
     - 7,404 and 17.5 pF (7,188 and 16.5 pF)
   * - SLVT, LVT and RVT after recovery
     - SLVT at most 32%, RVT at least 30%
     - 3.62%, 24.48% and 71.90%
     - 5.87%, 29.24% and 64.89%
   * - cells, synthesized and routed
     - reported
     - 24,822 and 28,490 (24,650 and 27,715)
     - 25,715 and 29,433 (26,316 and 29,674)
   * - coverage of lines and branches
     - at least 90%
     - 100% and 100% (99.57% and 99.06%)
     - 100% and 100% (99.57% and 99.06%)


8.3 Listed weaknesses
---------------------

The points below are weaker than the figures above suggest.

- At 813.8 ps the standard cells' goal of 15.07 mW is met by 0.312 mW in
  the released build, but the seeds of the new tree reach 15.016 mW, a
  margin of 0.054 mW. At 904 ps the released build meets 12.98 mW by
  0.082 mW and the seeds by 0.084 mW or more. The seeds were built before
  the ECO stage's hold target went from 11 to 12.5 ps.
- The clock network's target of 1.969 mW at 813.8 ps was missed by one
  seed of three (1.994 mW), whose tree held 407 buffers, and why the
  builder cut that placement's clusters smaller was not found.
- The tree builder built a different tree once from the same placement
  and settings (run tree-01), and the cause was not found. The released
  layouts repeat exactly: the 904 ps grade's final DEF and netlist of run
  signoff-17 equal those of run signoff-16, and both grades' sign-off
  figures at 81dbfe7 equal those of the checkout of de41898, which ran on
  another machine (run record signoff-17).
- A small change moves the layout far. One chain link changed at
  813.8 ps took the Vt mix before recovery from 31.33% to 44.94% SLVT and
  the standard cells' power from 14.695 to 14.758 mW (runs signoff-16 and
  signoff-17). Which stage took the extra SLVT cells was not looked into.
- Both grades fill 54.59% and 55.13% of the L with their cells after
  routing, above the 54% at which the outline was set. The outline is
  held to release 1.2's, and no cell was removed to make room.
- The reach bound is 16 um, the half diagonal of the 20 um grid and half a
  group's width, where the architecture plan (section 11) asked for about
  15 um. The spare check tells tree cells from logic by their names.
- Every spare is RVT, and a metal-only change cannot swap a cell's Vt, so
  a fix on a tight path of the lanes may lack the speed it needs. The
  spare gate's enable comes from the group's second flop, not from a tie
  (design review table, E6).
- The decap's capacitance is an estimate from the cells' devices and the
  typical model, and no dynamic IR drop was analysed. Sign-off charges no
  leakage for the decap, because the kit has no Liberty view of it.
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
- Two mutants survive in each grade, the lane sum's RE index condition
  and ``u_input.list_pending`` stuck at 0 (verification plan, section 4).


8.4 Points traced from 1.4
--------------------------

Release 1.4 left two points unexplained, and both were traced.

The timing views' largest difference at 904 ps rose in release 1.4 from
0.49 ps (on ``lm_data[0]`` and ``scan_out[3]``) to 2.30 ps, on ``rst_n``.
In release 1.4's layout the ``rst_n`` pin had no buffer of its own. The
placer's timing repair had put a buffer at the pin, so the port buffering
after placement took the port as buffered, and repair after the tree then
moved that buffer 63 um away, beside the logic that it drives. The pin
then drove 63.5 um of wire (8.97 fF, about 1.05 kOhm) to two loads. A
Liberty pin carries that wire as one capacitance (10.35 fF), so the view
charges the top's driver 2.85 ps more than the block, whose wire's
resistance shields the far capacitance. The view's difference is a real
modelling limit, not a fault of the view writer or the comparison: it is
pessimistic for setup by 2.30 ps and optimistic for hold by 2.26 ps at
FF, both within tolerance. The 1228.8 MHz grade kept its port buffer,
and its ``rst_n`` differences stay under 0.08 ps. In release 1.5 both
grades' ``rst_n`` pins drive a port buffer again, and ``rst_n`` differs
by at most 0.07 and 0.10 ps (run signoff-17). The largest difference at
904 ps is now 2.01 ps on ``scan_en`` setup in ``shift`` at FF, against a
tolerance of 13.11 ps, and it was not traced.

The two branch points of the lane sum's carry that coverage counted as
never taken were an arm that no cycle code reaches at five lanes and an
implied else under the carry's gated clock. Both are gone from the RTL,
with function unchanged (verification plan, section 4).


9. Release 1.4
==============

Release 1.4 is commit 6cadf8e on main, signed off in run signoff-15 from
one clean checkout with an empty build folder, and stays buildable from
it.

9.1 Changes from 1.3
--------------------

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

9.2 Signed off
--------------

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

9.3 Listed weaknesses
---------------------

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

10. Release 1.3
===============

Release 1.3 is commit 91d8051 on main, signed off in run signoff-13 from
a clean checkout of that commit and repeated in run signoff-14. It is a
power recovery of both grades of release 1.2, with the same outline,
pins, macro places, periods and schedule. Its notes follow as written
for that release.

10.1 Changes from 1.2
---------------------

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

10.2 Signed off
---------------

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

10.3 Listed misses and weaknesses
---------------------------------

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
