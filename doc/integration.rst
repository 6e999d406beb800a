.. ==========================================================================
.. integration.rst : notes for the chip integration of fhtx
.. ==========================================================================

###########################
fhtx integration notes
###########################

1. Block
========

fhtx is one flat hardened block with the top module ``fhtx``, in two speed
grades that drop into the same place of the chip floorplan. The table below
gives the grades. Both have the same RTL, outline, pins and macro places,
so their abstracts differ in nothing but timing, and each has its own
sign-off, build folder and views.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Level
     - Clock
     - Views
     - Release
   * - ``fhtx``
     - 904 ps
     - ``build/views``, files ``fhtx*``
     - first in 1.1, new outline in 1.7
   * - ``fhtx_1229``
     - 813.8 ps
     - ``build/fhtx_1229/views``, files ``fhtx_1229*``
     - first in 1.2, new outline in 1.7

These notes describe release 1.7, whose figures come from run signoff-19,
a clean clone of commit 77413c8 with an empty build folder, unless a
section names another run. The engine has four lanes (``LANES`` = 4) and
takes one RE every 8 cycles. The PRB latency is 32 cycles, which is
28.9 ns at 904 ps and 26.0 ns at 813.8 ps. A configuration beat offered at
the first edge that samples ``rst_n`` low is dropped (section 5.3).
Synthesis runs at its highest effort and may use the kit's thin xp cells,
repair in the layout may size cells to and from them, and the floorplan
check holds the utilization over the L to at most 54.00% (section 11).
Each grade's sign-off also holds the setup slack at SS to at least 15 ps.
The clock tree is planned from its sinks (section 5.1), both grades carry
spare cells, SRAM channel groups included, and decap in their base layers
(sections 11 and 12), and clock gates lower the power (sections 4 and
5.2). ``make check-release-layout`` holds each grade's LEF and final DEF
to release 1.7's outline, pins and macro places, and ``make
check-measurement`` holds the settings behind the power figure (workload,
mode, corner, SRAM views, parasitics and bench runs) to a snapshot of
release 1.7, whose power settings are those of release 1.2, so that the
power of the releases compares.

Timing inside the block is flat: every register, clock gate and SRAM pin
is timed in one netlist with the block's own parasitics, so the block has
no internal level whose budgets must add up.

2. Views
========

``make views`` writes the hand-off views of the 904 ps grade into
``build/views`` from the routed files of the layout, reads each one back,
and compares each timing view with the routed block (section 10). With
``LEVEL=fhtx_1229`` it does the same for the 1228.8 MHz grade in
``build/fhtx_1229/views``, and ``make views-all`` runs both, the drop-in
check of the two grades and the derates of section 8. It never reruns a
layout stage, so ``make route`` must come first. The table below lists the
views of the 904 ps grade. The 1228.8 MHz grade's files carry
``fhtx_1229`` where these carry ``fhtx`` (``fhtx_1229.lef``,
``fhtx_1229_slow.lib`` and so on), and so do the library names inside its
Liberty files. The cell is ``fhtx`` in both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``fhtx.gds``
     - layout as sign-off reads it, cells as instances of the kit's
       layouts, SRAMs as empty cells
   * - ``fhtx.lef``
     - abstract: outline box with the notch obstructed on every layer but
       an M6 strip in front of the framer pins, signal pins on M4 to M7,
       VDD and VSS on M9, obstructions over the routed area
   * - ``fhtx_slow.lib``, ``fhtx_fast.lib``, ``fhtx_typ.lib``
     - timing views in ``func`` at SS, FF and TT, with the block's
       leakage, each written in a session of its own and without the
       input driver, which the level above times
   * - ``fhtx_slow_shift.lib``, ``fhtx_fast_shift.lib``
     - timing views in ``shift`` (scan shift at 10 ns) at SS and FF,
       written the same way: ``scan_en`` is a timed input with its arcs,
       and every port carries the arcs that the tester's budgets need
   * - ``fhtx.v``
     - final netlist, taps and fill left out
   * - ``fhtx_slow.spef``, ``fhtx_fast.spef``, ``fhtx_typ.spef``
     - parasitics of the final layout for each corner
   * - ``fhtx_func.sdc``, ``fhtx_shift.sdc``
     - constraints of each mode as signed off, written flat at SS
   * - ``readback.txt``
     - result of the readback
   * - ``compare.txt``, ``compare/figures.txt``
     - each timing view in SS and FF against the routed block, by port
       group and by port (section 10)
   * - ``compare-fault.txt``
     - the comparison failing on a copy of a view with two moved arcs

The LEF macro is a rectangle, and the kit's technology has no overlap layer
to draw an L, so the notch is given as an obstruction on every layer rather
than as a cut-out. On M6 a strip of the notch stays open in front of the
framer pins, from the notch floor to a micron above the highest pin, so that
the framer's wires reach them from the notch.

In the layout database, where the die is the L itself, the notch is an
obstruction on every layer; on M6 it stands back 72 nm from the notch edge
in front of the framer pins, M6's spacing to a wide shape, so that the
router leaves no marker at the pins' line ends. No wire fits in that gap,
and the GDS has nothing in the notch (readback item ``gds_notch``).

The kit has one set of extraction rules, so the three SPEF files hold the
same values, as in sign-off, which extracts the routed layout once for SS,
TT and FF. In the SDC files the port budgets count from the register that
lies nearest the mean clock arrival at SS.

The readback loads the LEF and Liberty in OpenROAD, links the netlist
against the kit's LEF and Liberty of each corner, and checks that each SPEF
annotates every net with a load. It also holds the abstract's pins to the
netlist's ports and the die's edges, and the GDS's outline and cells to the
routed DEF. Each timing view is read with the arcs that its own mode's
budgets need: in ``func`` every budgeted port but ``scan_en``, which the
mode holds at 0, and in ``shift`` every port, ``scan_en`` included (33
OpenROAD items and 4 KLayout items in all). ``make views-fault`` breaks a
copy of the fast SPEF and passes only if the readback then fails.

The SRAM macros have a typical timing view only. Figures that depend on
them, at every corner, are estimates, and the constraints derate them by
10% each way.

3. Outline and pins
===================

Both grades have the outline, pins and macro places given here, which the
drop-in check holds equal in their abstracts and routed layouts (``make
check-dropin``). They are those of release 1.7, the clock pin included.
The block is an L: a bounding box of 211.032 x 140.670 um (521 rows,
29,686 um2) with a notch at the northeast corner above x = 126.630 um and
y = 77.490 um, left for the framer's packet buffer. The notch holds no
row, cell, wire or supply shape.
The core lies 1.08 um inside the die. The block routes signals on M1 to M7,
and M8 and M9 carry only its supply mesh. The table below gives the pins by
side and layer.

.. list-table::
   :header-rows: 1
   :widths: 28 28 24 20

   * - Ports
     - Edge
     - Span (um)
     - Layers
   * - ``lm_*`` (133)
     - west
     - y 4.08 to 51.31
     - M4 and M6, alternating
   * - ``fh_*`` (69)
     - notch's vertical edge, x 126.630
     - y 78.69 to 87.39
     - M6
   * - ``scan_in``, ``scan_out`` (32), ``rst_n``, ``scan_en``
     - south
     - x 4.08 to 72.19
     - M5 and M7, alternating
   * - ``clk``
     - south
     - x 104.46
     - M7
   * - ``VDD``, ``VSS`` (10 straps each)
     - M9 straps over the L
     - 1.6 um wide, 21.6 um pitch
     - M9

The framer pins are packed at the foot of the notch edge, two M6 tracks
apart, with their port buffers and the output register in the strip under
the notch. The level above reaches them on M6 from the notch, where the
abstract leaves a strip open.

4. Supply and power
===================

VDD and VSS are the M9 straps of the block's mesh (M1 and M2 rails, M5 to
M7 straps, an M8 and M9 mesh), and the top joins them from above. The
requirements allow 3% of static drop per rail. Run signoff-19 measured, at
the workload and fed at the M9 straps as ideal sources, 0.56% on VDD and
0.56% on VSS in the 904 ps grade, with 6 mW for each 256x128 SRAM and 2 mW
for each 256x32, and 0.62% and 0.63% in the 1228.8 MHz grade, with the
SRAMs' power scaled to the clock (6.67 mW and 2.23 mW). In both grades the
drop is largest at the east grid SRAM. This is the block's own drop. In a
hierarchy the drops of the levels add, so the top must hold its own share
of the supply budget outside this figure.

The table below gives the block's power on the testbench's workload at TT
in mode ``func`` (sign-off's ``power_mw``), split into the SRAMs and the
standard cells, for release 1.7 (run signoff-19) and, for comparison, the
earlier releases, which have five lanes and the outline of 534 rows:
release 1.2 (run signoff-12), release 1.3 (run signoff-13), release 1.4
(run signoff-15), release 1.5 (run signoff-17) and release 1.6 (run
signoff-18). The SRAMs' column holds the power per SRAM given above for
the IR drop (40.0 and 44.48 mW in all), which sign-off adds to their views
and no clock gate changes. Sign-off holds the block to at most 90% of
release 1.2's power and the standard cells to at most 95% of release
1.2's, and to at most 12.98 mW at 904 ps and 15.07 mW at 813.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Grade
     - Release
     - Block (mW)
     - SRAMs (mW)
     - Standard cells (mW)
   * - ``fhtx``
     - 1.2
     - 78.754
     - 64.887
     - 13.867
   * - ``fhtx``
     - 1.3
     - 67.447
     - 54.582
     - 12.865
   * - ``fhtx``
     - 1.4
     - 67.742
     - 54.580
     - 13.162
   * - ``fhtx``
     - 1.5
     - 67.478
     - 54.580
     - 12.898
   * - ``fhtx``
     - 1.6
     - 65.695
     - 54.591
     - 11.105
   * - ``fhtx``
     - 1.7
     - 63.813
     - 54.725
     - 9.088
   * - ``fhtx_1229``
     - 1.2
     - 88.073
     - 72.005
     - 16.068
   * - ``fhtx_1229``
     - 1.3
     - 75.593
     - 60.562
     - 15.032
   * - ``fhtx_1229``
     - 1.4
     - 75.721
     - 60.563
     - 15.159
   * - ``fhtx_1229``
     - 1.5
     - 75.320
     - 60.562
     - 14.758
   * - ``fhtx_1229``
     - 1.6
     - 73.288
     - 60.570
     - 12.717
   * - ``fhtx_1229``
     - 1.7
     - 71.044
     - 60.684
     - 10.361

Most of the saving is the SRAMs' clock energy (section 5.2). It rests on
the SRAMs' timing views, which charge 1.345 pJ on every clock edge,
selected or not. A compiled SRAM's deselected clock energy can be lower,
and the saving would then be smaller. The activity comes from a
simulation without cell delays, so glitch power is not in these figures.

5. Clock and reset
==================

``clk`` is the only clock: 904 ps in the ``fhtx`` grade's ``func``,
813.8 ps in the ``fhtx_1229`` grade's, and 10 ns in ``shift`` in both. The
block's tree is built from the south-edge pin.

5.1 Tree
--------

The tree is planned from its sinks. The sinks are
clustered into leaves of at most 40 clock pins within 30 um, each driven
by an x4, x6 or x8 LVT buffer and aimed at 60 ps of slew at SS. The trunk
above them is made of x4 to x8 LVT buffers under an x12 root, and an x12
heads each gated branch. The tree is built with a skew bound of 30 ps, and
every gate's branch, the spare groups' gates included, is balanced against
the rest of the tree. The table below gives the tree's buffers by size on
the recovered layout of each grade in run signoff-19, at the leaves,
which drive clock pins, and in the trunk.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Grade
     - Place
     - x4
     - x6
     - x8
     - x12
   * - ``fhtx``
     - leaves
     - 40
     - 189
     - 32
     - 0
   * - ``fhtx``
     - trunk
     - 12
     - 46
     - 14
     - 23
   * - ``fhtx_1229``
     - leaves
     - 10
     - 154
     - 93
     - 0
   * - ``fhtx_1229``
     - trunk
     - 2
     - 32
     - 8
     - 19

No x12 buffer stands at a leaf in either grade. The tree passes through
the block's 40 clock gates and one gate of each spare group, 74 gates at
904 ps and 75 at 813.8 ps. Sign-off at TT gives the clock network, gates
and tree, 1.610 mW of the standard cells' 9.088 mW at 904 ps and
1.736 mW of 10.361 mW at 813.8 ps.

The table below gives the tree's arrival at the register and SRAM clock
pins of each grade's routed layout, which the timing views carry as the
clock pin's latency, from run signoff-19 over 3,748 register clock pins
at 904 ps and 3,750 at 813.8 ps, and the 8 SRAM clock pins of each
grade.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Grade
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``fhtx``
     - SS
     - 232.7
     - 249.2
     - 241.6
     - 16.5
   * - ``fhtx``
     - FF
     - 129.1
     - 142.6
     - 137.7
     - 13.4
   * - ``fhtx_1229``
     - SS
     - 215.9
     - 231.8
     - 226.5
     - 15.9
   * - ``fhtx_1229``
     - FF
     - 118.3
     - 133.5
     - 128.9
     - 15.1

The port registers are clocked from the same tree as the rest, within
8.6 ps of the mean at SS in both grades (sign-off's clocks check, run
signoff-19). The table below gives the worst setup path of each port group
at SS in each grade, from the flow's own timing of the recovered layout in
run signoff-19, with the clock arrival at its register. Because the
budgets count from the mean arrival (section 6), an output's slack does
not lose the tree's insertion delay, and no port register needed an
earlier tap.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports
     - ``fhtx`` slack (ps)
     - ``fhtx`` clock (ps)
     - ``fhtx_1229`` slack (ps)
     - ``fhtx_1229`` clock (ps)
   * - ``lm_ready``
     - +75.5
     - 243.9
     - +20.6
     - 226.6
   * - ``fh_*`` outputs
     - +231.6
     - 241.7
     - +148.8
     - 224.9
   * - ``lm_*`` inputs
     - +21.9
     - 243.5
     - +19.0
     - 228.4
   * - ``fh_ready``
     - +20.8
     - 240.6
     - +20.4
     - 224.3
   * - ``rst_n``
     - +99.1
     - 243.9
     - +35.5
     - 226.6

5.2 SRAM clock gates
--------------------

Every SRAM clock pin is behind a clock gate, so that an SRAM is clocked
only in the cycles that need it. Each weight bank's
three SRAMs share one gate in the bank's wrapper. It is open while the bank
is active, so every read ahead of an RE keeps its edge, and while a write
to the bank is pending, which only the inactive bank takes. Each grid SRAM
has a gate of its own, opened by its chip enable. Both enables come from
flops, and ``scan_en`` opens every gate, so in ``shift`` the SRAMs are
clocked in every cycle. The table below gives the gates.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Gate
     - SRAMs
     - Enable
   * - ``u_bank_a.u_gate.u_icg``
     - ``u_bank_a.g_macro[0..2].u_ram``
     - bank A active, or a write pending
   * - ``u_bank_b.u_gate.u_icg``
     - ``u_bank_b.g_macro[0..2].u_ram``
     - bank B active, or a write pending
   * - ``u_beam_path.g_grid[0].u_grid.u_gate.u_icg``
     - ``u_beam_path.g_grid[0].u_grid.u_ram``
     - the SRAM's chip enable
   * - ``u_beam_path.g_grid[1].u_grid.u_gate.u_icg``
     - ``u_beam_path.g_grid[1].u_grid.u_ram``
     - the SRAM's chip enable

The tree balances the SRAM clock pins through their gates together with
the registers, and the own clock check (``make check-clock``) holds every
SRAM clock pin within 5% of the period of the register mean at SS and FF
(45.2 ps at 904 ps, 40.7 ps at 813.8 ps). In run signoff-19 the SRAM pins
arrived from 236.6 to 244.6 ps at SS and from 135.2 to 139.0 ps at FF in
the 904 ps grade, and from 225.1 to 228.5 ps at SS and from 126.9 to
129.9 ps at FF in the 1228.8 MHz grade. The gates are inside the block,
and ``clk`` stays its only clock pin.

5.3 Reset
---------

``rst_n`` is synchronous and registered at its pin, so the top distributes
it as data. ``lm_ready`` and ``fh_valid`` are low from the first edge that
samples ``rst_n`` low, ``lm_ready`` rises at the fifth edge after the first
edge that samples it high, and the engine discards REs until the second
``lm_slot`` RE after reset. A configuration beat transferred at the first
edge that samples ``rst_n`` low is dropped, and configuration beats are
written from the release of reset on (Vihuela-FHTX interface
specification, section 5).

6. Port budgets
===============

Each budget is the delay that the level above takes outside the block. It
counts from the mean clock arrival at the block's registers at each corner,
which is the reference that sign-off times the ports against, in both
grades. The block's constraints give it as a reference pin, the register
nearest that mean, so the tree's insertion delay inside the block does not
come out of the budgets (section 5). The table below gives the budgets,
which are the same in both grades, and the block meets the rest of the
period. In ``func`` the scan ports take the reset's 450 ps, and sign-off
holds them to at least about half the period: 450 ps in the 904 ps grade
and 400 ps in the 1228.8 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Ports
     - Mode
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``lm_*``
     - ``func``
     - 0 and 0.490
     - 0 and 0.490
   * - ``fh_*``
     - ``func``
     - 0 and 0.320
     - 0 and 0.320
   * - ``rst_n``
     - ``func``
     - 0 and 0.450
     - none
   * - ``scan_*``
     - ``func``
     - 0 and 0.450
     - 0 and 0.450
   * - every port but ``clk``
     - ``shift``
     - 0 and 4.0
     - 0 and 4.0

Every input is driven by a BUFx2 in RVT and every output drives 4 fF. In
``func``, ``scan_en`` is 0 by case analysis.

7. Scan
=======

Every flop is a scan flop, in 16 chains of 234 or 235 flops from
``scan_in[i]`` to ``scan_out[i]`` (3,748 flops at 904 ps and 3,750 at
813.8 ps, spares included, run signoff-19), with ``scan_en`` on every scan
enable and clock gate. The chains hold the spare flops too, whose clock gate opens in
``shift`` only. The scan flop has only an inverted output, so data is inverted
at each flop along a chain. Shift runs in mode ``shift`` at 10 ns.

8. Timing views
===============

The timing views are written in mode ``func`` at SS (0.63 V, 100 C) and FF
(0.77 V, 0 C), and at TT (0.70 V, 25 C) for power, and in mode ``shift`` at
SS and FF, each in a session of its own. A top times scan shift with the
``shift`` views and its own shift constraints, and everything else with the
``func`` views. The two modes differ in ``scan_en`` (held at 0 in ``func``,
timed in ``shift``), in the clock period and in the budgets, so neither
view stands for the other.

Derate the view's cell as the block's constraints derate a cell: 0.95 early
and 1.05 late on cell delay, whatever the top takes for its own cells. Name
the libraries of the grade in use, because a pattern such as ``fhtx_*``
also matches the other grade's libraries (``fhtx_1229_slow`` and so on).
For the 904 ps grade at SS::

    set_timing_derate -early -cell_delay 0.95 [get_lib_cells fhtx_slow/fhtx]
    set_timing_derate -late  -cell_delay 1.05 [get_lib_cells fhtx_slow/fhtx]

and for the 1228.8 MHz grade at SS::

    set_timing_derate -early -cell_delay 0.95 [get_lib_cells fhtx_1229_slow/fhtx]
    set_timing_derate -late  -cell_delay 1.05 [get_lib_cells fhtx_1229_slow/fhtx]

The other corners and modes take their own library names in the same way
(``fhtx_fast``, ``fhtx_1229_fast_shift``). ``make views-derate`` ran these
commands on both grades' slow views, each in a one-instance top of its own
(``build/fhtx_1229/views/derate.txt``),
and read both grades' libraries into one session to see what each pattern
matches, as the tables below give (run signoff-19).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Pattern, both grades' slow views read
     - Libraries matched
   * - ``fhtx_*/fhtx``
     - ``fhtx_slow`` and ``fhtx_1229_slow``
   * - ``fhtx_slow/fhtx``
     - ``fhtx_slow``
   * - ``fhtx_1229_slow/fhtx``
     - ``fhtx_1229_slow``

The second table gives the clock-to-output of ``fh_data[0]`` in each
grade's top at SS before and after its commands. The view's arc holds the
block's clock insertion, so 5% of the arc moves the arrival by 18.0 to
20.6 ps in run signoff-19.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Grade
     - Derate
     - Latest (ps)
     - Earliest (ps)
   * - ``fhtx``
     - none
     - 176.9
     - 176.8
   * - ``fhtx``
     - 0.95 and 1.05
     - 197.5
     - 157.5
   * - ``fhtx_1229``
     - none
     - 165.9
     - 166.8
   * - ``fhtx_1229``
     - 0.95 and 1.05
     - 185.3
     - 148.8

The view's clock-to-output arcs hold no on-chip variation of their own,
and its setup and hold arcs already hold the block's (cell checks take no
derate). With these derates the view matches the routed block (section
10); left underated, the fast view's clock-to-output read 11.9 ps early on
the latest arrival and 11.6 ps late on the earliest on release 1.0's views
(run views-01, in Runs views-01 and views-02: timing views against the
block, section 1), which a top would read as hold margin it does not have.
The underated figures were not measured on release 1.7's fast views.

The SRAM macros have a typical timing view only, read at every corner and
derated by 10% each way, so every figure that rests on them is an estimate.
The views carry the block's leakage at each corner, SRAMs included.

9. Vt mix and leakage
=====================

The routed layout is recovered to higher Vt where every scene keeps its
slack, and the recovered database is the one signed off. The table below
gives the cell count by Vt and the leakage of the standard cells at TT
before and after recovery, for each grade, from run signoff-19. The SRAMs
add 1,031.2 uW by their typical view in both grades.

.. list-table::
   :header-rows: 1
   :widths: 14 20 17 17 17 15

   * - Grade
     - Database
     - SLVT
     - LVT
     - RVT
     - Cell leakage
   * - ``fhtx``
     - before recovery
     - 3,624 (15.57%)
     - 5,161 (22.17%)
     - 14,489 (62.25%)
     - 23.4 uW
   * - ``fhtx``
     - after recovery
     - 401 (1.72%)
     - 4,440 (19.08%)
     - 18,433 (79.20%)
     - 8.7 uW
   * - ``fhtx_1229``
     - before recovery
     - 4,440 (18.47%)
     - 8,425 (35.05%)
     - 11,170 (46.47%)
     - 38.6 uW
   * - ``fhtx_1229``
     - after recovery
     - 837 (3.48%)
     - 6,868 (28.57%)
     - 16,330 (67.94%)
     - 16.5 uW

10. Timing views against the routed block
=========================================

``make views`` times every timing view at SS and FF against the block it
stands for, in both modes: once as the view's cell in a top with one
instance and nothing else, and once flat, as the routed netlist with its
SPEF, as sign-off times it. Both read the mode's SDC, with its input driver
(BUFx2 in RVT), output load (4 fF), uncertainty, derates and case analysis,
and then set every port budget to 0 ps against the clock edge at ``clk``, so
that a slack reads the block's own figure at each port:

- at an input, setup: the period less the setup slack, the time before the
  next edge at ``clk`` by which the data must settle, uncertainty included;
- at an input, hold: the hold slack's negative, the time after the edge for
  which the data must stay;
- at an output, the latest and the earliest clock-to-output arrival.

The comparison fails on a figure that one side times and the other does not,
on a figure over its tolerance, on a point outside a table, and on an output
whose load in the top differs from the port net's capacitance in the flat
timing by more than 1%.

Tolerance. In the view each of these figures is a table, over the clock's
slew and the data's slew for a check, and over the clock's slew and the
output's load for a clock-to-output delay, and a timer interpolates linearly
between the index points (0, 5, 10, 20, 40, 80, 160 and 319 ps of slew in
the check tables, 0, 20, 40, 80, 160 and 319 ps in the delay tables, loads
from 1.8 to 92 fF). Every table grows or falls steadily along each axis,
which the comparison checks table by table, so where the view's entries
are the block's own, the block's figure anywhere in an index cell lies
within the range of the cell's entries. The
tolerance of a figure is that range, over the cells of each slew axis from
the block's point to the top's, with the load axis interpolated at the
top's load; of the rise and fall tables that give the figure it takes the
larger. Setup and the latest arrival are read at the latest slews, hold and
the earliest at the earliest.

Only the slew axes span their cells. There the top and the block see
different points, since the top's driver sees the view's pin capacitance
and not the port's wires, and the view's own entries differ from the block
by a few tenths of a ps even with the same slews on both sides (run
views-03, on release 1.1's views, in Runs views-01 and views-02: timing
views against the block, section 3), which no bound built from the
interpolation error alone covers. The load is the same on both sides by construction, and the
comparison holds it so. In run signoff-19 the clock's slew at ``clk`` was
25.5 to 30.8 ps at SS and 12.7 to 15.0 ps at FF over both grades and both
sides, and the table cells around these slews give the tolerances of 1.63
to 14.07 ps in the tables below. An arc wrong by less than its tolerance passes: the tolerance is a
bound, not the view's accuracy, which the differences below show.

The table below gives, for each port group of the 904 ps grade, the
largest difference between view and block (view less block) over the
checks and ports of the group, with the tolerance at that figure, from run
signoff-19.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Ports
     - ``func`` at SS
     - ``func`` at FF
     - ``shift`` at SS
     - ``shift`` at FF
   * - ``lm_*``
     - +0.58 of 14.07 (``lm_cfg`` setup)
     - +0.53 of 7.20 (``lm_cfg`` setup)
     - +0.58 of 14.07 (``lm_cfg`` setup)
     - +0.53 of 7.20 (``lm_cfg`` setup)
   * - ``fh_*``
     - +0.56 of 4.33 (``fh_data[12]`` latest)
     - +0.41 of 1.63 (``fh_data[15]`` latest)
     - +0.56 of 4.33 (``fh_data[12]`` latest)
     - +0.41 of 1.63 (``fh_data[3]`` latest)
   * - ``rst_n``
     - +0.06 of 7.80 (setup)
     - +0.10 of 3.26 (hold)
     - +0.06 of 7.80 (setup)
     - +0.10 of 3.26 (hold)
   * - ``scan_*``
     - +0.74 of 4.33 (``scan_out[15]`` latest)
     - +0.46 of 1.63 (``scan_out[15]`` latest)
     - +0.74 of 4.33 (``scan_out[15]`` latest)
     - +0.46 of 1.63 (``scan_out[15]`` latest)
   * - ``scan_en``
     - held at 0: no arc in the view and no path in the block
     - held at 0, as at SS
     - -0.24 of 11.27 (hold)
     - +0.27 of 4.67 (setup)

All figures are in ps: the difference, view less block, of the given
figure, and its tolerance. Each corner and mode compares 472 figures (151
inputs and 85 outputs, ``clk`` left out), 1,888 in all, and none is over
its tolerance. The next table gives the same for the 1228.8 MHz grade,
whose 1,888 figures are none over their tolerance either.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Ports
     - ``func`` at SS
     - ``func`` at FF
     - ``shift`` at SS
     - ``shift`` at FF
   * - ``lm_*``
     - -0.52 of 10.89 (``lm_data[41]`` hold)
     - -0.41 of 4.42 (``lm_data[41]`` hold)
     - -0.52 of 10.89 (``lm_data[41]`` hold)
     - -0.41 of 4.42 (``lm_data[41]`` hold)
   * - ``fh_*``
     - +0.55 of 4.36 (``fh_data[16]`` latest)
     - +0.37 of 1.64 (``fh_data[16]`` latest)
     - +0.55 of 4.36 (``fh_data[16]`` latest)
     - +0.37 of 1.64 (``fh_data[16]`` latest)
   * - ``rst_n``
     - +0.02 of 7.96 (setup)
     - +0.11 of 4.65 (hold)
     - +0.02 of 7.96 (setup)
     - +0.11 of 4.65 (hold)
   * - ``scan_*``
     - +0.69 of 4.37 (``scan_out[3]`` latest)
     - +0.45 of 4.75 (``scan_in[6]`` setup)
     - +0.69 of 4.37 (``scan_out[3]`` latest)
     - +0.45 of 4.75 (``scan_in[6]`` setup)
   * - ``scan_en``
     - held at 0: no arc in the view and no path in the block
     - held at 0, as at SS
     - -0.08 of 8.02 (hold)
     - +0.05 of 3.26 (hold)

The port figures do not depend on the period or the budgets, so ``func``
and ``shift`` agree within 0.1 ps where both time a port. The largest
difference in either grade is 0.74 ps, at the latest arrival of
``scan_out[15]`` at SS in the 904 ps grade, and the largest at 813.8 ps is
0.69 ps, at the latest arrival of ``scan_out[3]`` at SS. ``scan_en``,
which reaches every scan flop and clock gate, differs by 0.27 ps at most,
at its setup in ``shift`` at FF at 904 ps, and ``rst_n`` by 0.11 ps at
most. Every figure of either grade differs by under 0.75 ps.

``make views`` then moves two arcs of a copy of the fast ``func`` view at
every table entry, the hold arc at ``lm_data[0]`` by +20 ps and the
earliest clock-to-output arc at ``fh_data[0]`` by -20 ps, and passes only
if the comparison fails over tolerance on those two figures and no other
(``make views-compare-fault`` runs it alone). In the 904 ps grade it
failed there by +20.0 ps against 3.25 ps and by -18.9 ps against 1.65 ps,
and in the 1228.8 MHz grade by +19.9 ps against 4.01 ps and by -18.9 ps
against 1.65 ps (run signoff-19). Unit tests of the comparison on a small
view (``make compare-test``, a CI step) hold its reading of the tables'
axes, of the early and late groups and of straddled cells.

A port pin that drives a long wire with no buffer of its own differs
more, because a Liberty pin carries the wire as one capacitance while the
block's wire resistance shields its far end. At release 1.4, with five
lanes on the outline of 534 rows, such an ``rst_n`` pin differed by
+2.30 ps (fhtx release notes, 1.7, section 8.4). Both grades' ``rst_n``
pins drive a port buffer, and ``rst_n`` differs by 0.11 ps at most in run
signoff-19.

11. Spare cells and decap
=========================

Both grades carry spare cell groups and decoupling cells in their base
layers, so that a functional fix found after the base layers
are made can be wired in metal alone (section 12). The Vihuela-FHTX engine
datasheet (section 15) gives the grid, the mix of a group, how its cells
are tied and clocked, and the decap's placement and estimated capacitance.

The grid groups stand on tiles of 20 um, one in each tile where at least
20 logic cells lie within 16 um of its centre. The SRAM channels carry
groups of their own, named ``spare_ch<N>_<k>``. Channel
``N`` counts from 0 at the west weight channel to 3 at the grid pair's
channel, and ``k`` counts from 0 at the channel's south end. A channel
group holds the same 18 cells as a grid group and is wired in the same
way, but stands in six rows and is about 1.6 um wide. It leaves a lane of
2 um along each SRAM's pin edge free for the address, write and read
registers. The spare check holds every logic cell of the block, channels
included, within 16 um of a spare of each kind. A grid group is placed
only in a tile with 20 logic cells within reach, so the number of groups
follows the placement. In run signoff-19 each weight channel holds three
groups and the grid pair's channel two, in both grades. The table below
gives the spares of each grade on the final layout of run signoff-19,
with the logic cells that the check
holds and the farthest of them from the nearest spare of each kind. Clock
tree cells are not held.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 20 20 20

   * - Grade
     - Groups, grid and channel
     - Cells
     - Logic cells held, in SRAM channels
     - Farthest held cell from the nearest spare of a kind
     - The same, cells in a channel
   * - ``fhtx``
     - 23 and 11
     - 612
     - 22,071, 978
     - 14.1 um, to each kind that a group holds once
     - 13.9 um, to a spare XNOR2
   * - ``fhtx_1229``
     - 24 and 11
     - 630
     - 22,852, 1,049
     - 14.1 um, to each kind that a group holds once
     - 14.1 um, to a spare buffer

The floorplan check holds the utilization over the L, counted as standard
cells, spares and taps with the macros, to at most 54.00% in each grade,
on the placed layout with the grade's growth after placement added
(135 um2 at 904 ps and 130 um2 at 813.8 ps) and on the routed layout.
The outline was sized for 54% and stopped short of it by the weight row's
channels (Vihuela-FHTX engine datasheet, section 12.1), so the rule of at
least 54% is only reported as a note. The next table gives the
utilization over the L as the floorplan check reports it, with and
without the spares, and the decap of each grade in run signoff-19. Decap
and fillers are not counted in the utilization. The decap capacitance is
an estimate from the kit's cell netlists and typical model.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 16 16 18

   * - Grade
     - Utilization with spares
     - Utilization without spares
     - Decap cells
     - Decap area (um2)
     - Decap capacitance, estimate (pF)
   * - ``fhtx``
     - 53.15%
     - 52.81%
     - 5,715
     - 1,148.1
     - 14.39
   * - ``fhtx_1229``
     - 53.43%
     - 53.07%
     - 5,939
     - 1,137.1
     - 14.13

For the level above, the spares are ordinary cells of the block: the spare
flops shift on the scan chains, and their clock gate stays closed in
``func`` after the first clock edge. The decap adds capacitance between
VDD and VSS that no timing or power view shows, and sign-off's IR check,
which is static, does not use it.

12. Metal-only ECO on this base
===============================

No ECO has been made on this base, because no change has been asked for.
A change asked for after the base layers are released is made in the
steps below, in each grade that takes it.

1. The released RTL, scripts and sign-off configurations stay as they
   are, so that make still rebuilds the released database. The change
   stands as a patch in ``eco/`` that make applies to a copy, together
   with the model and test changes that it needs.
2. The routed netlist is edited by hand onto spare cells near the logic
   that changes. A change to logic in an SRAM channel takes the cells of
   the channel's own groups (``spare_ch<N>_<k>``, section 11), which hold
   the same mix as a grid group, and the spare check holds every logic
   cell of the block within 16 um of a spare of each kind. A fresh
   synthesis of the patched unit restructures its logic and renames its
   gates, so it cannot be mapped onto the spares. The edited netlist is
   proved equal, with the equivalence checker, to the synthesized netlist
   of the patched RTL.
3. A spare flop is taken into use by tying its group's gate enable to the
   enable that the new register needs, or high, and by moving its data
   input from the tie cell to the new logic. A channel group's flops and
   gate are taken into use in the same way as a grid group's.
4. Only the changed nets are routed, with every other net held. The router
   also moves wires of nets that the change does not touch, so those nets
   are held as special nets, or the routed layout is compared with the
   released one afterwards.
5. A new short path through a spare takes its hold delay from the group's
   two hold buffers. The base keeps at least 9 ps of hold at FF in
   sign-off for paths that the change does not touch.
6. The ECO has a sign-off configuration of its own with the same limits,
   a ``[frozen]`` table that holds ``base_layers``, ``pins`` and
   ``outline`` to the released base, and targets of its own.
