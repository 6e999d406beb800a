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

Release 1.7 is commit 77413c8 on main, with release notes in
[doc/release.rst](doc/release.rst). The commits after it change no RTL,
constraint or layout setting: they add the testbench's runs at three and
five lanes to CI ([runs/lanes_01.rst](runs/lanes_01.rst)) and change
documents and run records. It mends a fault of the input unit, which
wrote a configuration beat taken at the first edge of a reset into the
inactive weight bank, and sets `LANES` to the planned 4, which lengthens
the PRB latency from 31 to 32 cycles and leaves the rate at one RE every
8 cycles. The outline was sized again for 54% utilization from the
four-lane area, and the row of weight macros west of the notch stops it at
521 rows (section Outline below). Run signoff-19, `make signoff` for each
level and `make views-all` in a clean checkout with an empty build folder,
gave **SIGNOFF PASS** for both `fhtx` and `fhtx_1229`, with every goal of
releases 1.3 to 1.6 met and every own check passed. Figures are in
[runs/signoff.csv](runs/signoff.csv) and the record in
[runs/signoff_19.rst](runs/signoff_19.rst). The fault and its test are in
[runs/edge_01.rst](runs/edge_01.rst), and the outline's sizing in
[runs/outline_01.rst](runs/outline_01.rst). No ECO has been made on this
base, and no ECO script or patch exists in the tree; the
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
be lower. At four lanes the block takes 63.813 and 71.044 mW (run
signoff-19), against 65.695 and 73.288 mW in release 1.6. Release 1.6
stays buildable from commit 6733db4, release 1.5 from commit 81dbfe7,
release 1.4 from commit 6cadf8e, release 1.3 from commit 91d8051 and
release 1.2 from commit b27b9bc.

Some points stay open and are listed in the release notes (section 4):
utilization over the L of 53.15% and 53.43%, under the 54% that the
weight row leaves out of reach; three seed variants of the bench's runs
that sign-off's limit of twelve runs moved to a second bench, which the
netlist simulations do not run; a hold slack at 813.8 ps of 10.2 ps,
1.2 ps over the goal; the thin xp cells, which the platform's own flow
bars and which no other router has laid out here; no seed spread at four
lanes; the reach bound of 16 um where the plan asked for about 15 um; the
decap's capacitance as an estimate with no dynamic IR drop; spares that
are all RVT; the SRAM figures on typical-only views; a view tolerance
wider than any difference it found; a LEF abstract that obstructs the
notch rather than cutting it out; a hold margin for a flat top that
is taken from notes; and sign-off's bench, coverage and mutants at four
lanes only, where three and five lanes get the bench's runs alone in an
own check. Mutants that only move power survive, as the
verification plan explains.

### Grades

The table below gives the two levels. Each has its own design file,
sign-off configuration, build folder and views, and `LEVEL` picks one in
every make target.

| Level | Clock | Design file | Sign-off configuration | Build folder |
|---|---|---|---|---|
| `fhtx` | 904 ps | `design.json` | `signoff/fhtx.toml` | `build/` |
| `fhtx_1229` | 813.8 ps | `designs/fhtx_1229.json` | `signoff/fhtx_1229.toml` | `build/fhtx_1229/` |

### Outline

The outline is an L of 211.032 x 140.670 um (521 rows, 29,686 um2 of
bounding box against a limit of 31,600 um2) with the notch corner at
x = 126.630 um, y = 77.490 um, the same for both grades. The routed cells
at four lanes, with taps and macros, fill 54% of the L at 519 rows, but
there the weight row's three channels would be 7.83 um, under the 8 um
that keeps 6 um of rows between the SRAM halos, so the outline stops at
521 rows, the smallest L whose channels keep 8 um (datasheet, section
12.1). The six weight SRAMs stand west of the notch in a row at the north,
in three facing pairs with 8.046 um channels, and the band below them
joins the strip under the notch (section 12.2). The floorplan check holds
both grades to this outline and utilization over the L to at most 54.00%:
53.15% at 904 ps and 53.43% at 813.8 ps after routing (run signoff-19).
The layout checks hold each grade's pins and macro places to release
1.7's.

### RTL freeze

The RTL was frozen at commit e2b401a. A later change of the RTL needs a
reason from a report, a review or a failing test, named in its commit.
Commit 1017205 fixed the two faults of the review of the later decisions
(design review table, L1 and L2). Release 1.3 changes it for power, for
the reasons of run power-00: clock gates on the SRAMs (commit 9286d6f),
held operands in the lanes' empty slots and gates on the output's places
and the lane sum's carry (commit 038592a), and the output's skid entries
as two registers (commit 91d8051). Release 1.4 removes the second skid
entry's keep arm, which could never run and which coverage counted as a
branch never taken (commit 961e075). Release 1.7 holds the weight write
until the input unit leaves reset, for the failing runs of the case
`edge` (commit 915a702, design review table, R1), and sets `LANES` to 4
(commit 3837813, R2).

## Targets and results

The tables below give each target of the requirements and each goal of
releases 1.3 to 1.6 against the figure measured, with the run that gave
it. Run signoff-19 is the clean-checkout sign-off of release 1.7, and run
signoff-12 that of release 1.2, whose report gives the bounds of the power
goals. No seed spread was run at four lanes.

### fhtx, 904 ps

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Period | 904 ps | 904 ps | signoff-19 |
| Setup at SS | met in both modes | +24.0 ps in func | signoff-19 |
| Setup goal of release 1.6 | at least 15 ps at SS | +24.0 ps | signoff-19 |
| Hold at FF | met in both modes | +11.3 ps (ECO target 12.5 ps) | signoff-19 |
| Throughput | at least 92 REs per us | 132.86 | signoff-19, bench workload |
| PRB latency | at most 36 cycles | 32 (28.9 ns) | signoff-19, bench workload |
| Size | about 50,000 placed cells | 23,274 placed, 612 of them spares, 20,126 synthesized (plan corrected to about 30,000, datasheet section 11) | signoff-19 |
| Utilization over the L | 54%, at most 54.00% | 53.15% routed (52.81% without the spares), the weight row stopping the outline short of 54% | signoff-19, floorplan check |
| Standard-cell area by kind | reported | 3,309.0 um2: synthesized with scan flops 3,020.2, placement 91.5, port buffers 13.8, tree 53.7, repair 14.6, hold 33.9, spares 81.3 | signoff-19, area table |
| Die area | at most 31,600 um2 | 29,686 um2 | signoff-19 |
| Outline, pins and macro places | those of release 1.7 | equal (LEF and routed DEF) | signoff-19, `make views-all` |
| Static IR drop | 3% per rail | 0.56% VDD, 0.56% VSS | signoff-19 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 1.72%, LVT 19.08%, RVT 79.20% (before: 15.57%, 22.17%, 62.25%) | signoff-19 |
| Leakage at TT | reported | cells 8.7 uW after recovery (23.4 uW before); SRAMs 1,031 uW by their typical view | signoff-19 |
| Block power at TT | at most 70.878 mW (90% of release 1.2's 78.754 mW) | 63.813 mW on the workload | signoff-19 |
| Standard cells' power, release 1.3 goal | at most 13.173 mW (95% of release 1.2's 13.867 mW) | 9.088 mW | signoff-19 |
| Standard cells' power, release 1.5 goal | at most 12.98 mW (release 1.3's bound less 0.19 mW) | 9.088 mW | signoff-19 |
| Clock network, target of release 1.5 | at most 1.647 mW (release 1.3's) | 1.610 mW | signoff-19 |
| Throughput goal | at least 132.196 (99.5% of release 1.2's 132.86) | 132.86 | signoff-19 |
| Coverage | 90% of lines and branches | 100% and 100% (668 and 202 points) | signoff-19 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-19 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-19 |
| Equivalence | routed netlist equal to the RTL | proved by sign-off (3,713 of 3,713 registers) and by the own check (`make equiv`) | signoff-19 |
| Router markers | none | 0 | signoff-19 |
| Timing views against the block | within tolerance, SS and FF, both modes | 1,888 figures, largest difference 0.735 ps (`scan_out[15]` latest at SS) against 4.33 ps | signoff-19, `make views-all` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-19 |
| Spare groups | a group in every 20 um tile with 20 logic cells within 16 um of its centre, and along every SRAM channel | 23 grid and 11 channel groups, 612 cells | signoff-19, spare check |
| Spare reach | at most 16 um from every logic cell to a spare of each kind | 14.1 um (13.9 um in the channels) | signoff-19, spare check |
| Decap | reported, count kept to the final layout | 5,715 cells, about 14.4 pF (estimate) | signoff-19, `make decap-estimate` |
| Hold goal at FF | at least 9 ps | +11.3 ps | signoff-19 |
| Clock tree | leaves of x4 to x8, largest cells at the root and trunk | 356 buffers, 309 leaf drivers, no x12 at a leaf, slew 31.7 ps at TT | signoff-19, tree report |

The block's power by sign-off's groups is given below (mW, workload at
TT).

| Group | Release 1.2 (signoff-12) | Release 1.3 (signoff-13) | Release 1.5 (signoff-17) | Release 1.6 (signoff-18) | Release 1.7 (signoff-19) |
|---|---|---|---|---|---|
| SRAMs (`macro_power_mw`) | 64.887 | 54.582 | 54.580 | 54.591 | 54.725 |
| Clock network | 1.755 | 1.647 | 1.601 | 1.501 | 1.610 |
| Sequential | 4.061 | 3.683 | 3.682 | 3.624 | 3.167 |
| Combinational | 8.051 | 7.536 | 7.616 | 5.980 | 4.311 |
| Block (`power_mw`) | 78.754 | 67.447 | 67.478 | 65.695 | 63.813 |

### fhtx_1229, 813.8 ps

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Period | 813.8 ps | 813.8 ps | signoff-19 |
| Setup at SS | met in both modes | +19.6 ps in func | signoff-19 |
| Setup goal of release 1.6 | at least 15 ps at SS | +19.6 ps | signoff-19 |
| Hold at FF | met in both modes | +10.2 ps (ECO target 12.5 ps) | signoff-19 |
| Throughput | at least 92 REs per us | 147.59 (peak 153.6) | signoff-19, bench workload |
| PRB latency | at most 36 cycles | 32 (26.0 ns) | signoff-19, bench workload |
| Size | at most 60,000 cells | 24,035 placed, 630 of them spares, 20,758 synthesized | signoff-19 |
| Utilization over the L | 54%, at most 54.00% | 53.43% routed (53.07% without the spares), the weight row stopping the outline short of 54% | signoff-19, floorplan check |
| Standard-cell area by kind | reported | 3,373.9 um2: synthesized with scan flops 3,070.2, placement 99.8, port buffers 13.9, tree 51.0, repair 15.6, hold 39.7, spares 83.7 | signoff-19, area table |
| Die area | at most 31,600 um2 | 29,686 um2 | signoff-19 |
| Outline, pins and macro places | those of release 1.7 and of `fhtx` | equal (LEF and routed DEF) | signoff-19, `make views-all` |
| Static IR drop | 3% per rail | 0.62% VDD, 0.63% VSS | signoff-19 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 3.48%, LVT 28.57%, RVT 67.94% (before: 18.47%, 35.05%, 46.47%, reported only) | signoff-19 |
| Leakage at TT | reported | cells 16.5 uW after recovery (38.6 uW before); SRAMs 1,031 uW by their typical view | signoff-19 |
| Block power at TT | at most 79.265 mW (90% of release 1.2's 88.073 mW) | 71.044 mW on the workload at 813.8 ps | signoff-19 |
| Standard cells' power, release 1.3 goal | at most 15.264 mW (95% of release 1.2's 16.068 mW) | 10.361 mW | signoff-19 |
| Standard cells' power, release 1.5 goal | at most 15.07 mW (release 1.3's bound less 0.19 mW) | 10.361 mW | signoff-19 |
| Clock network, target of release 1.5 | at most 1.969 mW (release 1.3's) | 1.736 mW | signoff-19 |
| Throughput goal | at least 146.853 (99.5% of release 1.2's 147.59) | 147.59 | signoff-19 |
| Coverage | 90% of lines and branches | 100% and 100% (668 and 202 points) | signoff-19 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-19 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-19 |
| Equivalence | routed netlist equal to the RTL | proved by sign-off (3,715 of 3,715 registers) and by the own check (`make equiv`) | signoff-19 |
| Router markers | none | 0 | signoff-19 |
| Timing views against the block | within tolerance, SS and FF, both modes | 1,888 figures, largest difference 0.689 ps (`scan_out[3]` latest at SS) against 4.37 ps | signoff-19, `make views-all` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-19 |
| Spare groups | a group in every 20 um tile with 20 logic cells within 16 um of its centre, and along every SRAM channel | 24 grid and 11 channel groups, 630 cells | signoff-19, spare check |
| Spare reach | at most 16 um from every logic cell to a spare of each kind | 14.1 um (14.1 um in the channels) | signoff-19, spare check |
| Decap | reported, count kept to the final layout | 5,939 cells, about 14.1 pF (estimate) | signoff-19, `make decap-estimate` |
| Hold goal at FF | at least 9 ps | +10.2 ps | signoff-19 |
| Clock tree | leaves of x4 to x8, largest cells at the root and trunk | 318 buffers, 306 leaf drivers, no x12 at a leaf, slew 36.9 ps at TT | signoff-19, tree report |

The 1228.8 MHz grade's power by sign-off's groups is given below (mW,
workload at TT).

| Group | Release 1.2 (signoff-12) | Release 1.3 (signoff-13) | Release 1.5 (signoff-17) | Release 1.6 (signoff-18) | Release 1.7 (signoff-19) |
|---|---|---|---|---|---|
| SRAMs (`macro_power_mw`) | 72.005 | 60.562 | 60.562 | 60.570 | 60.684 |
| Clock network | 2.072 | 1.969 | 1.763 | 1.814 | 1.736 |
| Sequential | 4.685 | 4.235 | 4.156 | 4.044 | 3.591 |
| Combinational | 9.312 | 8.827 | 8.839 | 6.859 | 5.034 |
| Block (`power_mw`) | 88.073 | 75.593 | 75.320 | 73.288 | 71.044 |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, the unit tests of the views' comparison,
the regeneration check of the test cases, the testbench with coverage and
mutants, synthesis, the layout through detailed placement, the floorplan
check with its planted faults, the scan shift and four-state reset checks with their planted
faults, the testbench's fifteen runs on the RTL at three and five lanes
(`make check-lanes`, which sign-off's bench, run at four, leaves out)
with a planted fault that only shows at other lane counts, the equivalence check of the placed netlist and the early sign-off
of the 904 ps grade; then the testbench at 813.8 ps, synthesis, placement,
floorplan check with its planted faults, equivalence check and early
sign-off of the 1228.8 MHz grade; then the drop-in check of the two placed layouts, with its
planted fault; and last the power breakdown's own test, the check that
each grade's power measurement is that of the snapshot of release 1.7,
with its planted faults, and the check of both placed layouts against
release 1.7's die, pins and macro places. The spare check runs on both grades' placed layouts, and is
seen to fail on a copy of the 904 ps layout without one grid group, on
another without one SRAM channel group, and on a third with a functional
flop stitched between one group's two flops. The testbench's twelve runs
stand in the design files, the most that sign-off takes there, and three
seed variants run as a second bench named in each sign-off configuration,
for coverage and mutants (verification plan, section 3).

`make signoff` rebuilds the 904 ps grade's layout to GDS from the committed
files, checks that the power measurement is the snapshot's, runs the whole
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
check of each grade's LEF and routed DEF against release 1.7's (`make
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
