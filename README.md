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

Release 1.5 is commit 81dbfe7 on main, with release notes in
[doc/release.rst](doc/release.rst). The commits after it change only
documents and run records. It plans the clock tree from its
sinks, with leaves of x4 to x8 buffers and a trunk of x4 to x8 under an
x12 root, places spare groups in the SRAM channels so that every logic
cell of the block lies within 16 um of a spare of each kind, and removes
two arms of the lane sum's carry that could never run. The outline, pins,
macro places, periods, schedule and function are those of release 1.4.
Run signoff-17, `make signoff` for each level and `make views-all` in a
clean checkout with an empty build folder, gave **SIGNOFF PASS** for both
`fhtx` and `fhtx_1229`, with every goal of releases 1.3 to 1.5 met and
every own check passed. The first try, run signoff-16, left the next state
of one spare flop of `fhtx_1229` undecided in the equivalence check,
because the scan stitch had put a functional flop between the group's two
flops (run record [runs/equiv_01.rst](runs/equiv_01.rst)). The stitch now
keeps each group's flops together, and the spare check holds it.
Figures are in [runs/signoff.csv](runs/signoff.csv) and the record in
[runs/signoff_17.rst](runs/signoff_17.rst). The layout's spread over
placement seeds is in [runs/seeds_01.rst](runs/seeds_01.rst) and the
tree's settings in [runs/tree_01.rst](runs/tree_01.rst). No ECO has been
made on this base, because no change has been asked for, and the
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
be lower. With release 1.5's tree the block takes 67.478 and 75.320 mW (run
signoff-17), against 67.742 and 75.721 mW in release 1.4. Release 1.4 stays buildable from commit 6cadf8e,
release 1.3 from commit 91d8051 and release 1.2 from commit b27b9bc.

Some points stay open and are listed in the release notes (section 4):
utilization over the L of 54.59% and 55.13% in the two grades, above the
54% at which the outline was set, the spread of the standard
cells' power over placement seeds at 813.8 ps (up to 15.016 mW against the
goal of 15.07 mW) and one seed's clock network over its target, a tree
builder that built a different tree once from the same placement, the
reach bound of 16 um where the plan asked for about 15 um, the decap's
capacitance as an estimate with no dynamic IR drop, spares that are all
RVT, the SRAM figures on typical-only views, a view tolerance wider than
any difference it found, a LEF abstract that obstructs the notch rather
than cutting it out, and a hold margin for a flat top that is taken from
notes. Mutants that only move power survive, as the verification plan
explains.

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
outline, pins and macro places are held to release 1.2's in both grades,
and the floorplan check reports utilization against 54% without moving the
outline: 54.23% at 904 ps and 54.92% at 813.8 ps (run signoff-13).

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
releases 1.3 to 1.5 against the figure measured, with the run that gave
it. Run signoff-17 is the clean-checkout sign-off of release 1.5, run
signoff-15 that of release 1.4, run signoff-13 that of release 1.3, and
run signoff-12 that of release 1.2, whose report gives the bounds of the
power goals. Run seeds-01 builds each grade over three placement seeds.

### fhtx, 904 ps

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Period | 904 ps | 904 ps | signoff-17 |
| Setup at SS | met in both modes | +19.8 ps in func | signoff-17 |
| Hold at FF | met in both modes | +11.2 ps (ECO target 12.5 ps) | signoff-17 |
| Throughput | at least 92 REs per us | 132.86 | signoff-17, bench workload |
| PRB latency | at most 36 cycles | 31 | signoff-17, bench workload |
| Size | about 50,000 placed cells | 28,490 placed, 720 of them spares, 24,822 synthesized (plan corrected to about 30,000, datasheet section 11) | signoff-17 |
| Utilization over the L | 54% | 54.59% (54.21% without the spares), over the outline's 54% | signoff-17, floorplan check |
| Die area | at most 31,600 um2 | 31,182 um2, release 1.2's outline | signoff-17 |
| Outline, pins and macro places | those of release 1.2 | equal (LEF and routed DEF) | signoff-17, `make views-all` |
| Static IR drop | 3% per rail | 0.53% VDD, 0.60% VSS | signoff-17 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 3.62%, LVT 24.48%, RVT 71.90% (before: 12.87%, 33.75%, 53.37%) | signoff-17 |
| Leakage at TT | reported | cells 22.1 uW after recovery (47.9 uW before); SRAMs 1,031 uW by their typical view | signoff-17 |
| Block power at TT | at most 70.878 mW (90% of release 1.2's 78.754 mW) | 67.478 mW on the workload | signoff-17 |
| Standard cells' power, release 1.3 goal | at most 13.173 mW (95% of release 1.2's 13.867 mW) | 12.898 mW | signoff-17 |
| Standard cells' power, release 1.5 goal | at most 12.98 mW (release 1.3's bound less 0.19 mW) | 12.898 mW; 12.794 to 12.896 mW over three seeds at commit 918a045 | signoff-17, seeds-01 |
| Clock network, target of release 1.5 | at most 1.647 mW (release 1.3's) | 1.601 mW; 1.506 to 1.601 mW over three seeds at commit 918a045 | signoff-17, seeds-01 |
| Throughput goal | at least 132.196 (99.5% of release 1.2's 132.86) | 132.86 | signoff-17 |
| Coverage | 90% of lines and branches | 100% and 100% (687 and 210 points) | signoff-17 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-17 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-17 |
| Equivalence | routed netlist equal to the RTL | proved | signoff-17 |
| Router markers | none | 0 | signoff-17 |
| Timing views against the block | within tolerance, SS and FF, both modes | 1,888 figures, largest difference 2.01 ps (`scan_en`, shift at FF) against 13.11 ps | signoff-17, `make views-all` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-17 |
| Spare groups | a group in every 20 um tile with 20 logic cells within 16 um of its centre, and along every SRAM channel | 28 grid and 12 channel groups, 720 cells | signoff-17, spare check |
| Spare reach | at most 16 um from every logic cell to a spare of each kind | 14.8 um (14.0 um in the channels) | signoff-17, spare check |
| Decap | reported, count kept to the final layout | 7,476 cells, about 17.5 pF (estimate) | signoff-17, `make decap-estimate` |
| Hold goal at FF | at least 9 ps | +11.2 ps | signoff-17 |
| Clock tree | leaves of x4 to x8, largest cells at the root and trunk | 313 buffers, 306 leaf drivers, 2 x12 at leaves (heads of gated branches), slew 38.6 ps at TT | signoff-17, tree report |

The block's power by sign-off's groups is given below (mW, workload at
TT).

| Group | Release 1.2 (signoff-12) | Release 1.3 (signoff-13) | Release 1.4 (signoff-15) | Release 1.5 (signoff-17) |
|---|---|---|---|---|
| SRAMs (`macro_power_mw`) | 64.887 | 54.582 | 54.580 | 54.580 |
| Clock network | 1.755 | 1.647 | 1.905 | 1.601 |
| Sequential | 4.061 | 3.683 | 3.690 | 3.682 |
| Combinational | 8.051 | 7.536 | 7.567 | 7.616 |
| Block (`power_mw`) | 78.754 | 67.447 | 67.742 | 67.478 |

### fhtx_1229, 813.8 ps

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Period | 813.8 ps | 813.8 ps | signoff-17 |
| Setup at SS | met in both modes | +20.0 ps in func | signoff-17 |
| Hold at FF | met in both modes | +11.2 ps (ECO target 12.5 ps) | signoff-17 |
| Throughput | at least 92 REs per us | 147.59 (peak 153.6) | signoff-17, bench workload |
| PRB latency | at most 36 cycles | 31 (25.2 ns) | signoff-17, bench workload |
| Size | at most 60,000 cells | 29,433 placed, 720 of them spares, 25,715 synthesized | signoff-17 |
| Utilization over the L | 54% | 55.13% (54.74% without the spares), over the outline's 54% | signoff-17, floorplan check |
| Die area | at most 31,600 um2 | 31,182 um2, release 1.2's outline | signoff-17 |
| Outline, pins and macro places | those of release 1.2 and of `fhtx` | equal (LEF and routed DEF) | signoff-17, `make views-all` |
| Static IR drop | 3% per rail | 0.54% VDD, 0.68% VSS | signoff-17 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 5.87%, LVT 29.24%, RVT 64.89% (before: 44.94%, 13.25%, 41.80%, reported only) | signoff-17 |
| Leakage at TT | reported | cells 32.1 uW after recovery (126.1 uW before); SRAMs 1,031 uW by their typical view | signoff-17 |
| Block power at TT | at most 79.265 mW (90% of release 1.2's 88.073 mW) | 75.320 mW on the workload at 813.8 ps | signoff-17 |
| Standard cells' power, release 1.3 goal | at most 15.264 mW (95% of release 1.2's 16.068 mW) | 14.758 mW | signoff-17 |
| Standard cells' power, release 1.5 goal | at most 15.07 mW (release 1.3's bound less 0.19 mW) | 14.758 mW; 14.558 to 15.016 mW over three seeds at commit 918a045 | signoff-17, seeds-01 |
| Clock network, target of release 1.5 | at most 1.969 mW (release 1.3's) | 1.763 mW; 1.715 to 1.994 mW over three seeds at commit 918a045 | signoff-17, seeds-01 |
| Throughput goal | at least 146.853 (99.5% of release 1.2's 147.59) | 147.59 | signoff-17 |
| Coverage | 90% of lines and branches | 100% and 100% (687 and 210 points) | signoff-17 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-17 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-17 |
| Equivalence | routed netlist equal to the RTL | proved by sign-off (4,066 of 4,066 registers) and by the own check (`make equiv`) | signoff-17 |
| Router markers | none | 0 | signoff-17 |
| Timing views against the block | within tolerance, SS and FF, both modes | 1,888 figures, largest difference 1.04 ps (`scan_en`, shift at FF) against 6.24 ps | signoff-17, `make views-all` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-17 |
| Spare groups | a group in every 20 um tile with 20 logic cells within 16 um of its centre, and along every SRAM channel | 28 grid and 12 channel groups, 720 cells | signoff-17, spare check |
| Spare reach | at most 16 um from every logic cell to a spare of each kind | 14.7 um (14.0 um in the channels) | signoff-17, spare check |
| Decap | reported, count kept to the final layout | 7,404 cells, about 17.5 pF (estimate) | signoff-17, `make decap-estimate` |
| Hold goal at FF | at least 9 ps | +11.2 ps | signoff-17 |
| Clock tree | leaves of x4 to x8, largest cells at the root and trunk | 287 buffers, 297 leaf drivers, no x12 at a leaf, slew 38.4 ps at TT | signoff-17, tree report |

The block's power by sign-off's groups is given below (mW, workload at
TT).

| Group | Release 1.2 (signoff-12) | Release 1.3 (signoff-13) | Release 1.4 (signoff-15) | Release 1.5 (signoff-17) |
|---|---|---|---|---|
| SRAMs (`macro_power_mw`) | 72.005 | 60.562 | 60.563 | 60.562 |
| Clock network | 2.072 | 1.969 | 2.198 | 1.763 |
| Sequential | 4.685 | 4.235 | 4.147 | 4.156 |
| Combinational | 9.312 | 8.827 | 8.814 | 8.839 |
| Block (`power_mw`) | 88.073 | 75.593 | 75.721 | 75.320 |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, the unit tests of the views' comparison,
the regeneration check of the test cases, the testbench with coverage and
mutants, synthesis, the layout through detailed placement, the floorplan
check, the scan shift and four-state reset checks with their planted
faults, the equivalence check of the placed netlist and the early sign-off
of the 904 ps grade; then the testbench at 813.8 ps, synthesis, placement,
floorplan check, equivalence check and early sign-off of the 1228.8 MHz
grade; then the drop-in check of the two placed layouts, with its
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
the builder and on the final netlist (`make tree-report`) and then runs the
own checks on
the final netlist and DEF, the spare check and the floorplan check's decap
item included, and sees the decap item fail on a final DEF without decap; `make signoff LEVEL=fhtx_1229` does the same for the 1228.8 MHz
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
