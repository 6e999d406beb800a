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

Release 1.4 is commit 6cadf8e on main, with release notes in
[doc/release.rst](doc/release.rst). It prepares the base layers of both
grades for a metal-only ECO, with spare cell groups on a 20 um grid and
decoupling cells in part of each row gap, keeps at least 9 ps of hold
at FF in sign-off, and removes an arm of the output's second skid entry
that could never run and that coverage counted as never taken. The
outline, pins, macro places, periods, schedule and function are those of
release 1.3. Both grades are **signed off**: run signoff-15, `make
signoff-all` and `make views-all` in a clean checkout with an empty build
folder, gave **SIGNOFF PASS** for each level in both modes at SS, TT and
FF, with the power goals of release 1.3 and the hold goal of release 1.4
met, every own check passed on each final netlist and DEF, and both
grades' abstracts and layouts equal to release 1.2's in outline, pins and
macro places. The checkout started at commit 6cd33e8 and was brought to
6cadf8e after the 904 ps grade's sign-off, when two own checks and the
power breakdown met the spare cells for the first time; no layout file
differs between the two commits. The commits after 6cadf8e add documents,
run records and layout pictures.
Figures are in [runs/signoff.csv](runs/signoff.csv) and the record in
[runs/signoff_15.rst](runs/signoff_15.rst). No ECO has been made on this
base, because no change has been asked for, and the
[integration notes](doc/integration.rst) (section 12) give the procedure.
[signoff/pending](signoff/pending) is the project's one list of open items
for both levels, and it is empty.

The block's power on the bench's workload at TT fell in release 1.3 from
78.75 to 67.45 mW at 904 ps and from 88.07 to 75.59 mW at 813.8 ps. Most
of it
comes from clock gates on the SRAMs, whose timing views charge energy on
every clock edge, and the rest from gates on idle registers and held lane
operands ([runs/power_00.rst](runs/power_00.rst) to
[runs/power_07.rst](runs/power_07.rst)). The SRAM saving rests on the
views' energy per edge, and a compiled SRAM's deselected clock energy can
be lower. With the spares and decap of release 1.4 the block takes
67.742 and 75.721 mW (run signoff-15). Release 1.3 stays
buildable from commit 91d8051 and release 1.2 from commit b27b9bc.

Some points stay open and are listed in the release notes (section 4):
cells of the lanes, sorter and scaler that stand in SRAM channels are not
held to the spares' reach, the reach is bound at 16 um where the
architecture plan asked for about 15 um, the decap's capacitance is an
estimate and no dynamic IR drop was analysed, every spare is RVT, two
coverage points of the lane sum were not investigated, the SRAM figures
rest on typical-only views, the views' comparison tolerance is wider than
any difference it found, the LEF abstract obstructs the notch rather than
cutting it out, the hold margin kept for a flat top is taken from notes
and not measured, and the standard cells' power goal is met by 0.011 and 0.105 mW. Mutants
that only move power survive, as the verification plan explains.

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
releases 1.3 and 1.4 against the figure measured, with the run that gave
it. Run signoff-15 is the clean-checkout sign-off of release 1.4, run
signoff-13 that of release 1.3, and run signoff-12 that of release 1.2,
whose report gives the bounds of the power goals.

### fhtx, 904 ps

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Period | 904 ps | 904 ps | signoff-15 |
| Setup at SS | met in both modes | +21.1 ps in func | signoff-15 |
| Hold at FF | met in both modes | +9.4 ps (ECO target 11 ps) | signoff-15 |
| Throughput | at least 92 REs per us | 132.86 | signoff-15, bench workload |
| PRB latency | at most 36 cycles | 31 | signoff-15, bench workload |
| Size | about 50,000 placed cells | 27,715 placed, 504 of them spares (plan corrected to about 30,000, datasheet section 11) | signoff-15 |
| Utilization over the L | 54% | 54.38% (54.11% without the spares) | signoff-15, floorplan check |
| Die area | at most 31,600 um2 | 31,182 um2, release 1.2's outline | signoff-15 |
| Outline, pins and macro places | those of release 1.2 | equal (LEF and routed DEF) | signoff-15, `make views-all` |
| Static IR drop | 3% per rail | 0.50% VDD, 0.60% VSS | signoff-15 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 4.12%, LVT 25.74%, RVT 70.14% (before: 12.33%, 34.25%, 53.42%) | signoff-15 |
| Leakage at TT | reported | cells 23.1 uW after recovery (45.4 uW before); SRAMs 1,031 uW by their typical view | signoff-15 |
| Block power at TT | at most 70.878 mW (90% of release 1.2's 78.754 mW) | 67.742 mW on the workload | signoff-15 |
| Standard cells' power | at most 13.173 mW (95% of release 1.2's 13.867 mW) | 13.162 mW | signoff-15 |
| Throughput goal | at least 132.196 (99.5% of release 1.2's 132.86) | 132.86 | signoff-15 |
| Coverage | 90% of lines and branches | 99.57% and 99.06% | signoff-15 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-15 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-15 |
| Equivalence | routed netlist equal to the RTL | proved | signoff-15 |
| Router markers | none | 0 | signoff-15 |
| Timing views against the block | within tolerance, SS and FF, both modes | 1,888 figures, largest difference 2.30 ps against 6.35 ps | signoff-15, `make views-all` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-15 |
| Spare groups | a group in every 20 um tile with 20 logic cells within 16 um of its centre | 28 groups, 504 cells | signoff-15, spare check |
| Spare reach | at most 16 um from every held cell to a spare of each kind | 15.2 um | signoff-15, spare check |
| Utilization with and without spares | reported | 54.38% and 54.11% | signoff-15, floorplan check |
| Decap | reported, count kept to the final layout | 7,149 cells, about 16.8 pF (estimate) | signoff-15, `make decap-estimate` |
| Hold goal at FF | at least 9 ps | +9.4 ps | signoff-15 |

The block's power by sign-off's groups, before and after, is given below
(mW, workload at TT).

| Group | Release 1.2 (signoff-12) | Release 1.3 (signoff-13) | Release 1.4 (signoff-15) |
|---|---|---|---|
| SRAMs (`macro_power_mw`) | 64.887 | 54.582 | 54.580 |
| Clock network | 1.755 | 1.647 | 1.905 |
| Sequential | 4.061 | 3.683 | 3.690 |
| Combinational | 8.051 | 7.536 | 7.567 |
| Block (`power_mw`) | 78.754 | 67.447 | 67.742 |

### fhtx_1229, 813.8 ps

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Period | 813.8 ps | 813.8 ps | signoff-15 |
| Setup at SS | met in both modes | +19.6 ps in func | signoff-15 |
| Hold at FF | met in both modes | +9.7 ps (ECO target 11 ps) | signoff-15 |
| Throughput | at least 92 REs per us | 147.59 (peak 153.6) | signoff-15, bench workload |
| PRB latency | at most 36 cycles | 31 (25.2 ns) | signoff-15, bench workload |
| Size | at most 60,000 cells | 29,674 placed, 486 of them spares, 26,316 synthesized | signoff-15 |
| Utilization over the L | 54% | 55.08% (54.82% without the spares) | signoff-15, floorplan check |
| Die area | at most 31,600 um2 | 31,182 um2, release 1.2's outline | signoff-15 |
| Outline, pins and macro places | those of release 1.2 and of `fhtx` | equal (LEF and routed DEF) | signoff-15, `make views-all` |
| Static IR drop | 3% per rail | 0.78% VDD, 0.67% VSS | signoff-15 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 6.91%, LVT 30.53%, RVT 62.56% (before: 18.06%, 35.25%, 46.69%) | signoff-15 |
| Leakage at TT | reported | cells 35.1 uW after recovery (63.0 uW before); SRAMs 1,031 uW by their typical view | signoff-15 |
| Block power at TT | at most 79.265 mW (90% of release 1.2's 88.073 mW) | 75.721 mW on the workload at 813.8 ps | signoff-15 |
| Standard cells' power | at most 15.264 mW (95% of release 1.2's 16.068 mW) | 15.159 mW | signoff-15 |
| Throughput goal | at least 146.853 (99.5% of release 1.2's 147.59) | 147.59 | signoff-15 |
| Coverage | 90% of lines and branches | 99.57% and 99.06% | signoff-15 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-15 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-15 |
| Equivalence | routed netlist equal to the RTL | proved | signoff-15 |
| Router markers | none | 0 | signoff-15 |
| Timing views against the block | within tolerance, SS and FF, both modes | 1,888 figures, largest difference 0.64 ps against 11.0 ps | signoff-15, `make views-all` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-15 |
| Spare groups | a group in every 20 um tile with 20 logic cells within 16 um of its centre | 27 groups, 486 cells | signoff-15, spare check |
| Spare reach | at most 16 um from every held cell to a spare of each kind | 15.3 um | signoff-15, spare check |
| Utilization with and without spares | reported | 55.08% and 54.82% | signoff-15, floorplan check |
| Decap | reported, count kept to the final layout | 7,188 cells, about 16.5 pF (estimate) | signoff-15, `make decap-estimate` |
| Hold goal at FF | at least 9 ps | +9.7 ps | signoff-15 |

The block's power by sign-off's groups, before and after, is given below
(mW, workload at TT).

| Group | Release 1.2 (signoff-12) | Release 1.3 (signoff-13) | Release 1.4 (signoff-15) |
|---|---|---|---|
| SRAMs (`macro_power_mw`) | 72.005 | 60.562 | 60.563 |
| Clock network | 2.072 | 1.969 | 2.198 |
| Sequential | 4.685 | 4.235 | 4.147 |
| Combinational | 9.312 | 8.827 | 8.814 |
| Block (`power_mw`) | 88.073 | 75.593 | 75.721 |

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
seen to fail on a copy of the 904 ps layout without one grid group, and
on another without one SRAM channel group.

`make signoff` rebuilds the 904 ps grade's layout to GDS from the committed
files, checks that the power measurement is release 1.2's, runs the whole
sign-off, breaks its power down (`make power-breakdown`), estimates the
decap's capacitance (`make decap-estimate`) and then runs the own checks on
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
tool runs each step. `build/` may be a link to a cache folder.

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
