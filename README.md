# Vihuela-FHTX

Vihuela-FHTX is the transmit precoding and beamspace compression engine of a
lower-split distributed-unit chip. One engine takes one resource element of
four 16-bit I/Q layers per beat from the layer mapper, precodes it into eight
antenna samples with weights held in six SRAMs, forms eight beams with an
unscaled 8-point DFT, keeps the four strongest beams of each 12-subcarrier
PRB and sends them to the fronthaul framer as block floating point. It is a
flat ASAP7 block with eight SRAM macros, an L-shaped outline, full scan and
clock gating, in two speed grades that drop into the same place of the chip:
`fhtx` at 1105.92 MHz (904 ps) and `fhtx_1229` at 1228.8 MHz (813.8 ps).

![Routed layout of fhtx, cells coloured by unit](runs/final_units.png)

The design is specified in the [Vihuela-FHTX engine datasheet](spec/fhtx.rst),
with its ports, handshakes and reset in the
[Vihuela-FHTX interface specification](doc/interface.rst). The review
findings and their tests are in the [design review table](doc/design_review.rst),
the test plan in the [verification plan](doc/verification.rst), the notes
for the level above in the [integration notes](doc/integration.rst), and the
runs in [runs/](runs/).

## Status

Release 1.6 is commit 6733db4 on main, with release notes in
[doc/release.rst](doc/release.rst). The commits after it change only
documents and run records. It recovers area in both grades: synthesis runs
at its highest effort and, with repair after it, may take the kit's thin
xp cells, which took the routed standard cells from 4,305.3 to
3,939.9 um2 at 904 ps and from 4,437.1 to 4,038.5 um2 at 813.8 ps. The
floorplan check now holds utilization over the L to at most 54.00%, on the
placed layout (with each grade's growth after placement) and on the routed
one, and each level's sign-off configuration holds setup at SS to 15 ps.
The outline, pins, macro places, periods, schedule, RTL and function are
those of release 1.5. Run signoff-18, `make signoff` for each level and
`make views-all` in a clean checkout with an empty build folder, gave
**SIGNOFF PASS** for both `fhtx` and `fhtx_1229`, with every goal of
releases 1.3 to 1.6 met and every own check passed. Figures are in
[runs/signoff.csv](runs/signoff.csv) and the record in
[runs/signoff_18.rst](runs/signoff_18.rst). The area by stage and kind is
in [runs/area_01.rst](runs/area_01.rst), the levers tried in
[runs/area_02.rst](runs/area_02.rst) and the spread over placement seeds
in [runs/seeds_02.rst](runs/seeds_02.rst). No ECO has been made on this
base, because no change has been asked for, and the
[integration notes](doc/integration.rst) (section 12) give the procedure.
[signoff/pending](signoff/pending) is the project's one list of open items
for both levels, and it is empty.

The block's power on the bench's workload at TT fell in release 1.3 from
78.75 to 67.45 mW at 904 ps and from 88.07 to 75.59 mW at 813.8 ps. Most
of it comes from clock gates on the SRAMs, whose timing views charge
energy on every clock edge, and the rest from gates on idle registers and
held lane operands ([runs/power_00.rst](runs/power_00.rst) to
[runs/power_07.rst](runs/power_07.rst)). The SRAM saving rests on the
views' energy per edge, and a compiled SRAM's deselected clock energy can
be lower. With release 1.6's smaller cells the block takes 65.695 and
73.288 mW (run signoff-18), against 67.478 and 75.320 mW in release 1.5.
Release 1.5 stays buildable from commit 81dbfe7, release 1.4 from commit
6cadf8e, release 1.3 from commit 91d8051 and release 1.2 from commit
b27b9bc.

Some points stay open and are listed in the release notes (section 4):
the thin xp cells, which the platform's own flow bars and which no other
router has laid out here, a hold slack at 813.8 ps of 10.2 ps, 1.2 ps
over the goal, the spare groups' count following the placement (38
of release 1.5's 40 at 904 ps), the reach bound of 16 um where the plan
asked for about 15 um, the decap's capacitance as an estimate with no
dynamic IR drop, spares that are all RVT, the SRAM figures on
typical-only views, a view tolerance wider than any difference it found,
a LEF abstract that obstructs the notch rather than cutting it out, and a
hold margin for a flat top that is taken from notes. Mutants that only
move power survive, as the verification plan explains.

### Grades

The table below gives the two levels. Each has its own design file,
sign-off configuration, build folder and views, and `LEVEL` picks one in
every make target.

| Level | Clock | Design file | Sign-off configuration | Build folder |
|---|---|---|---|---|
| `fhtx` | 904 ps | `design.json` | `signoff/fhtx.toml` | `build/` |
| `fhtx_1229` | 813.8 ps | `designs/fhtx_1229.json` | `signoff/fhtx_1229.toml` | `build/fhtx_1229/` |

### Outline

The outline is an L of 216.27 x 144.18 um (534 rows, 31,182 um2 of
bounding box against a limit of 31,600 um2) with the notch corner at
x = 129.762 um, y = 79.380 um, the same for both grades. It was set in
release 1.1 as the tallest L on the row grid at which the 904 ps grade's
cells after the tree and repair filled 54% of the core (datasheet, section
12.1). The six weight SRAMs stand west of the notch in a row at the north,
in three facing pairs with 9.072 um channels, and the band below them
joins the strip under the notch (section 12.2). Since release 1.3 the
outline, pins and macro places are held to release 1.2's in both grades.
Since release 1.6 the floorplan check holds utilization over the L to at
most 54.00% without moving the outline: 53.12% at 904 ps and 53.52% at
813.8 ps after routing (run signoff-18), and at most 53.64% over three
placement seeds (run seeds-02).

### RTL freeze

The RTL was frozen at commit e2b401a, which set `LANES` to 5. A later
change of the RTL needs a reason from a report, a review or a failing test,
named in its commit. Commit 1017205 fixed the two faults of the review of
the later decisions (design review table, L1 and L2). Release 1.3 changes
it for power, for the reasons of run power-00: clock gates on the SRAMs
(commit 9286d6f), held operands in the lanes' empty slots and gates on the
output's places and the lane sum's carry (commit 038592a), and the output's
skid entries as two registers (commit 91d8051). Release 1.4 removes the
second skid entry's keep arm, which could never run and which coverage
counted as a branch never taken (commit 961e075). The schedule,
the pipeline table and the PRB latency did not change.

## Targets and results

The tables below give each target of the requirements and each goal of
releases 1.3 to 1.6 against the figure measured, with the run that gave
it. Run signoff-18 is the clean-checkout sign-off of release 1.6, run
signoff-17 that of release 1.5, and run signoff-12 that of release 1.2,
whose report gives the bounds of the power goals. Run seeds-02 builds
release 1.6 over three placement seeds in each grade.

### fhtx, 904 ps

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Period | 904 ps | 904 ps | signoff-18 |
| Setup at SS | met in both modes | +24.3 ps in func | signoff-18 |
| Setup goal of release 1.6 | at least 15 ps at SS | +24.3 ps; +19.2 to +24.3 ps over three seeds | signoff-18, seeds-02 |
| Hold at FF | met in both modes | +11.3 ps (ECO target 12.5 ps) | signoff-18 |
| Throughput | at least 92 REs per us | 132.86 | signoff-18, bench workload |
| PRB latency | at most 36 cycles | 31 | signoff-18, bench workload |
| Size | about 50,000 placed cells | 28,603 placed, 684 of them spares, 24,853 synthesized (plan corrected to about 30,000, datasheet section 11) | signoff-18 |
| Utilization over the L | at most 54.00% (release 1.6) | 53.12% routed (52.75% without the spares); 52.93% to 53.12% over three seeds | signoff-18, seeds-02, floorplan check |
| Standard-cell area by kind | reported | 3,939.9 um2: synthesized with scan flops 3,608.6, placement 131.4, port buffers 13.7, tree 32.2, repair 9.3, hold 53.8, spares 90.9 (release 1.5: 4,305.3) | signoff-18, area table |
| Die area | at most 31,600 um2 | 31,182 um2, release 1.2's outline | signoff-18 |
| Outline, pins and macro places | those of release 1.2 | equal (LEF and routed DEF) | signoff-18, `make views-all` |
| Static IR drop | 3% per rail | 0.49% VDD, 0.60% VSS | signoff-18 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 0.57%, LVT 21.85%, RVT 77.58% (before: 27.97%, 22.32%, 49.71%) | signoff-18 |
| Leakage at TT | reported | cells 10.6 uW after recovery (60.6 uW before); SRAMs 1,031 uW by their typical view | signoff-18 |
| Block power at TT | at most 70.878 mW (90% of release 1.2's 78.754 mW) | 65.695 mW on the workload | signoff-18 |
| Standard cells' power, release 1.3 goal | at most 13.173 mW (95% of release 1.2's 13.867 mW) | 11.105 mW | signoff-18 |
| Standard cells' power, release 1.5 goal | at most 12.98 mW (release 1.3's bound less 0.19 mW) | 11.105 mW; 10.943 to 11.162 mW over three seeds | signoff-18, seeds-02 |
| Clock network, target of release 1.5 | at most 1.647 mW (release 1.3's) | 1.501 mW; 1.501 to 1.604 mW over three seeds | signoff-18, seeds-02 |
| Throughput goal | at least 132.196 (99.5% of release 1.2's 132.86) | 132.86 | signoff-18 |
| Coverage | 90% of lines and branches | 100% and 100% (687 and 210 points) | signoff-18 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-18 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-18 |
| Equivalence | routed netlist equal to the RTL | proved | signoff-18 |
| Router markers | none | 0 | signoff-18 |
| Timing views against the block | within tolerance, SS and FF, both modes | 1,888 figures, largest difference 2.38 ps (`lm_slot` setup at FF) against 8.17 ps | signoff-18, `make views-all` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-18 |
| Spare groups | a group in every 20 um tile with 20 logic cells within 16 um of its centre, and along every SRAM channel | 26 grid and 12 channel groups, 684 cells | signoff-18, spare check |
| Spare reach | at most 16 um from every logic cell to a spare of each kind | 15.2 um (14.2 um in the channels) | signoff-18, spare check |
| Decap | reported, count kept to the final layout | 6,937 cells, about 16.4 pF (estimate) | signoff-18, `make decap-estimate` |
| Hold goal at FF | at least 9 ps | +11.3 ps | signoff-18 |
| Clock tree | leaves of x4 to x8, largest cells at the root and trunk | 265 buffers, 277 leaf drivers, no x12 at a leaf, slew 40.6 ps at TT | signoff-18, tree report |

The block's power by sign-off's groups is given below (mW, workload at
TT).

| Group | Release 1.2 (signoff-12) | Release 1.3 (signoff-13) | Release 1.4 (signoff-15) | Release 1.5 (signoff-17) | Release 1.6 (signoff-18) |
|---|---|---|---|---|---|
| SRAMs (`macro_power_mw`) | 64.887 | 54.582 | 54.580 | 54.580 | 54.591 |
| Clock network | 1.755 | 1.647 | 1.905 | 1.601 | 1.501 |
| Sequential | 4.061 | 3.683 | 3.690 | 3.682 | 3.624 |
| Combinational | 8.051 | 7.536 | 7.567 | 7.616 | 5.980 |
| Block (`power_mw`) | 78.754 | 67.447 | 67.742 | 67.478 | 65.695 |

### fhtx_1229, 813.8 ps

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Period | 813.8 ps | 813.8 ps | signoff-18 |
| Setup at SS | met in both modes | +22.0 ps in func | signoff-18 |
| Setup goal of release 1.6 | at least 15 ps at SS | +22.0 ps; +22.0 to +23.8 ps over three seeds | signoff-18, seeds-02 |
| Hold at FF | met in both modes | +10.2 ps (ECO target 12.5 ps) | signoff-18 |
| Throughput | at least 92 REs per us | 147.59 (peak 153.6) | signoff-18, bench workload |
| PRB latency | at most 36 cycles | 31 (25.2 ns) | signoff-18, bench workload |
| Size | at most 60,000 cells | 29,885 placed, 720 of them spares, 26,431 synthesized | signoff-18 |
| Utilization over the L | at most 54.00% (release 1.6) | 53.52% routed (53.13% without the spares); 53.52% to 53.64% over three seeds | signoff-18, seeds-02, floorplan check |
| Standard-cell area by kind | reported | 4,038.5 um2: synthesized with scan flops 3,675.3, placement 100.0, port buffers 13.9, tree 41.3, repair 70.7, hold 41.6, spares 95.6 (release 1.5: 4,437.1) | signoff-18, area table |
| Die area | at most 31,600 um2 | 31,182 um2, release 1.2's outline | signoff-18 |
| Outline, pins and macro places | those of release 1.2 and of `fhtx` | equal (LEF and routed DEF) | signoff-18, `make views-all` |
| Static IR drop | 3% per rail | 0.54% VDD, 0.67% VSS | signoff-18 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 3.57%, LVT 30.70%, RVT 65.73% (before: 20.03%, 35.20%, 44.77%, reported only) | signoff-18 |
| Leakage at TT | reported | cells 19.5 uW after recovery (45.0 uW before); SRAMs 1,031 uW by their typical view | signoff-18 |
| Block power at TT | at most 79.265 mW (90% of release 1.2's 88.073 mW) | 73.288 mW on the workload at 813.8 ps | signoff-18 |
| Standard cells' power, release 1.3 goal | at most 15.264 mW (95% of release 1.2's 16.068 mW) | 12.717 mW | signoff-18 |
| Standard cells' power, release 1.5 goal | at most 15.07 mW (release 1.3's bound less 0.19 mW) | 12.717 mW; 12.717 to 12.831 mW over three seeds | signoff-18, seeds-02 |
| Clock network, target of release 1.5 | at most 1.969 mW (release 1.3's) | 1.814 mW; 1.683 to 1.814 mW over three seeds | signoff-18, seeds-02 |
| Throughput goal | at least 146.853 (99.5% of release 1.2's 147.59) | 147.59 | signoff-18 |
| Coverage | 90% of lines and branches | 100% and 100% (687 and 210 points) | signoff-18 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-18 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-18 |
| Equivalence | routed netlist equal to the RTL | proved by sign-off (4,075 of 4,075 registers) and by the own check (`make equiv`) | signoff-18 |
| Router markers | none | 0 | signoff-18 |
| Timing views against the block | within tolerance, SS and FF, both modes | 1,888 figures, largest difference 1.92 ps (`lm_sym` setup at FF) against 5.53 ps | signoff-18, `make views-all` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-18 |
| Spare groups | a group in every 20 um tile with 20 logic cells within 16 um of its centre, and along every SRAM channel | 27 grid and 13 channel groups, 720 cells | signoff-18, spare check |
| Spare reach | at most 16 um from every logic cell to a spare of each kind | 14.8 um (14.0 um in the channels) | signoff-18, spare check |
| Decap | reported, count kept to the final layout | 7,691 cells, about 18.3 pF (estimate) | signoff-18, `make decap-estimate` |
| Hold goal at FF | at least 9 ps | +10.2 ps | signoff-18 |
| Clock tree | leaves of x4 to x8, largest cells at the root and trunk | 298 buffers, 285 leaf drivers, no x12 at a leaf, slew 39.8 ps at TT | signoff-18, tree report |

The block's power by sign-off's groups is given below (mW, workload at
TT).

| Group | Release 1.2 (signoff-12) | Release 1.3 (signoff-13) | Release 1.4 (signoff-15) | Release 1.5 (signoff-17) | Release 1.6 (signoff-18) |
|---|---|---|---|---|---|
| SRAMs (`macro_power_mw`) | 72.005 | 60.562 | 60.563 | 60.562 | 60.570 |
| Clock network | 2.072 | 1.969 | 2.198 | 1.763 | 1.814 |
| Sequential | 4.685 | 4.235 | 4.147 | 4.156 | 4.044 |
| Combinational | 9.312 | 8.827 | 8.814 | 8.839 | 6.859 |
| Block (`power_mw`) | 88.073 | 75.593 | 75.721 | 75.320 | 73.288 |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, the unit tests of the views' comparison,
the regeneration check of the test cases, the testbench with coverage and
mutants, synthesis, the layout through detailed placement, the floorplan
check with its planted faults, the scan shift and four-state reset checks with their planted
faults, the equivalence check of the placed netlist and the early sign-off
of the 904 ps grade; then the testbench at 813.8 ps, synthesis, placement,
floorplan check with its planted faults, equivalence check and early
sign-off of the 1228.8 MHz grade; then the drop-in check of the two placed layouts, with its
planted fault; and last the power breakdown's own test, the check that
each grade's power measurement is release 1.2's, with its planted faults,
and the check of both placed layouts against release 1.2's die, pins and
macro places. The spare check runs on both grades' placed layouts, and is
seen to fail on a copy of the 904 ps layout without one grid group, on
another without one SRAM channel group, and on a third with a functional
flop stitched between one group's two flops.

`make signoff` rebuilds the 904 ps grade's layout to GDS from the committed
files, checks that the power measurement is release 1.2's, runs the whole
sign-off, breaks its power down (`make power-breakdown`), estimates the
decap's capacitance (`make decap-estimate`), reports the clock tree after
the builder and on the final netlist (`make tree-report`), writes the area
table of every layout stage (`make area-table`, which must fail on a stage
list without one cell) and then runs the own checks on the final netlist
and DEF, the spare check and the floorplan check's decap and utilization
items included, and sees the decap item fail on a final DEF without decap
and the utilization item on one with every scan flop at x4; `make signoff LEVEL=fhtx_1229` does the same for the 1228.8 MHz
grade, and `make signoff-all` runs both. `make views` writes a grade's
hand-off views (GDS, LEF, Liberty in mode `func` at SS, FF and TT and in
mode `shift` at SS and FF, netlist, SPEF, SDC) from its routed layout,
reads each one back and compares each timing view with the routed block
timed flat, seeing the comparison fail on a copy of a view with two moved
arcs; `make views-fault` sees the readback fail on a broken SPEF. `make
views-all` runs both for each grade, then the drop-in check of the views
and routed layouts (`make check-dropin`, with its planted fault), the
check of each grade's LEF and routed DEF against release 1.2's (`make
check-release-layout`, with its planted fault) and the integration notes'
derates on both grades (`make views-derate`). The
[integration notes](doc/integration.rst) describe them.

Tools needed on the machine: `signoff` (the project's sign-off command;
only its SIGNOFF PASS signs the design off), OpenROAD, Yosys, KLayout,
Verilator, Python 3, and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. `build/` may be a link to a cache folder. A stage's
stamp names its folder by path, so a make call that points `PNR_DIR` at
another build folder rebuilds that folder's layout; draw an older layout
with the picture script directly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `designs/` | design file of the 1228.8 MHz grade |
| `tb/` | top-level testbench and the project's SRAM models |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated test vectors |
| `flow/` | constraints and the layout stages |
| `signoff/` | sign-off configurations, locked limits and pending list |
| `scripts/` | small scripts of the own checks |
| `tools/` | everything that names the team's tools |
| `doc/`, `spec/` | documents |
| `runs/` | run table, run records, layout picture and report excerpts |
