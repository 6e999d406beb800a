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

Release 1.2 is commit b27b9bc on main, with release notes in
[doc/release.rst](doc/release.rst). Both grades are **signed off**: run
signoff-12, `make signoff-all` and `make views-all` in a clean checkout of
that commit with an empty build folder, gave **SIGNOFF PASS** for each level
in both modes at SS, TT and FF, every own check passed on each final
netlist and DEF, and the drop-in check found the two grades' abstracts and
layouts equal in outline, pins and macro places. Figures are in
[runs/signoff.csv](runs/signoff.csv) and the record in
[runs/signoff_12.rst](runs/signoff_12.rst).
[signoff/pending](signoff/pending) is the project's one list of open items
for both levels, and it is empty.

The 904 ps grade is release 1.1 unchanged: run signoff-12 rebuilt its
synthesized netlist, routed DEF, final netlist, SPEF, GDS and views byte for
byte as run signoff-11 had them (commit 3579330). The 1228.8 MHz grade is
new in 1.2. It has the same RTL, synthesized for its own clock, and the
same floorplan and flow; run grade-01 showed that no RTL change was needed
([runs/grade_01.rst](runs/grade_01.rst)).

Some points stay open and are listed in the release notes (section 4):
the SRAM figures rest on typical-only views, the views' comparison
tolerance (2 to 24 ps) is wider than any difference it found, the LEF
abstract obstructs the notch rather than cutting it out, the hold margin
kept for a flat top is taken from notes and not measured, the 1228.8 MHz
grade fills 54.78% of the L rather than 54% because it keeps the 904 ps
grade's outline, and two mutants survive, as the verification plan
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
x = 129.762 um, y = 79.380 um, the same for both grades. It is the tallest L
on the row grid at which the 904 ps grade's cells after the tree and repair
fill 54% of the core (datasheet, section 12.1). The six weight SRAMs stand
west of the notch in a row at the north, in three facing pairs with
9.072 um channels, and the band below them joins the strip under the notch
(section 12.2). The 1228.8 MHz grade takes this outline and its pins as
they stand, and fills 54.78% of the L.

### RTL freeze

The RTL was frozen at commit e2b401a, which set `LANES` to 5. A later
change of the RTL needs a reason from a report, a review or a failing test,
named in its commit. One change followed, at commit 1017205, for the two
faults of the review of the later decisions (design review table, L1 and
L2). Neither the re-floorplan at the 54% outline nor the 1228.8 MHz grade
changed the RTL.

## Targets and results

The tables below give each target of the requirements against the figure
measured, with the run that gave it. Run signoff-12 is the clean-checkout
sign-off of release 1.2.

### fhtx, 904 ps

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Period | 904 ps | 904 ps | signoff-12 |
| Setup at SS | met in both modes | +21.0 ps in func | signoff-12 |
| Hold at FF | met in both modes | +9.1 ps (ECO target 8 ps) | signoff-12 |
| Throughput | at least 92 REs per us | 132.86 | signoff-12, bench workload |
| PRB latency | at most 36 cycles | 31 | signoff-12, bench workload |
| Size | about 50,000 placed cells | 27,704 placed (plan corrected to about 30,000, datasheet section 11) | signoff-12 |
| Utilization over the L | 54% | 54.27% | signoff-12, floorplan check |
| Die area | at most 31,600 um2 | 31,182 um2 | signoff-12 |
| Static IR drop | 3% per rail | 0.61% VDD, 0.73% VSS | signoff-12 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 3.52%, LVT 24.12%, RVT 72.37% (before: 12.15%, 34.17%, 53.68%) | signoff-12 |
| Leakage at TT | reported | cells 20.4 uW after recovery (45.9 uW before); SRAMs 1,031 uW by their typical view | signoff-12 |
| Power at TT | reported | 78.8 mW on the workload | signoff-12 |
| Coverage | 90% of lines and branches | 99.6% and 99.5% | signoff-12 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-12 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-12 |
| Equivalence | routed netlist equal to the RTL | proved | signoff-12 |
| Router markers | none | 0 | signoff-12 |
| Timing views against the block | within tolerance, SS and FF, both modes | 1,888 figures, largest difference 2.0 ps against 8.3 ps | signoff-12, `make views-all` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-12 |

### fhtx_1229, 813.8 ps

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Period | 813.8 ps | 813.8 ps | signoff-12 |
| Setup at SS | met in both modes | +20.0 ps in func | signoff-12 |
| Hold at FF | met in both modes | +9.5 ps (ECO target 8 ps) | signoff-12 |
| Throughput | at least 92 REs per us | 147.59 (peak 153.6) | signoff-12, bench workload |
| PRB latency | at most 36 cycles | 31 (25.2 ns) | signoff-12, bench workload |
| Size | at most 60,000 cells | 28,919 placed, 25,739 synthesized | signoff-12 |
| Utilization over the L | reported, outline of `fhtx` | 54.78% | signoff-12, floorplan check |
| Die area | at most 31,600 um2 | 31,182 um2 | signoff-12 |
| Drop-in | outline, pins and macro places of `fhtx` | equal (abstract and routed layout) | signoff-12, drop-in check |
| Static IR drop | 3% per rail | 0.75% VDD, 0.88% VSS | signoff-12 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 6.91%, LVT 30.34%, RVT 62.75% (before: 19.27%, 34.02%, 46.70%) | signoff-12 |
| Leakage at TT | reported | cells 36.1 uW after recovery (67.3 uW before); SRAMs 1,031 uW by their typical view | signoff-12 |
| Power at TT | reported | 88.1 mW on the workload at 813.8 ps | signoff-12 |
| Coverage | 90% of lines and branches | 99.6% and 99.5% | signoff-12 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-12 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-12 |
| Equivalence | routed netlist equal to the RTL | proved | signoff-12 |
| Router markers | none | 0 | signoff-12 |
| Timing views against the block | within tolerance, SS and FF, both modes | 1,888 figures, largest difference 0.6 ps against 5.9 ps | signoff-12, `make views-all` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-12 |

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
grade; and last the drop-in check of the two placed layouts, with its
planted fault.

`make signoff` rebuilds the 904 ps grade's layout to GDS from the committed
files, runs the whole sign-off and then the own checks on the final
netlist; `make signoff LEVEL=fhtx_1229` does the same for the 1228.8 MHz
grade, and `make signoff-all` runs both. `make views` writes a grade's
hand-off views (GDS, LEF, Liberty in mode `func` at SS, FF and TT and in
mode `shift` at SS and FF, netlist, SPEF, SDC) from its routed layout,
reads each one back and compares each timing view with the routed block
timed flat, seeing the comparison fail on a copy of a view with two moved
arcs; `make views-fault` sees the readback fail on a broken SPEF. `make
views-all` runs both for each grade, then the drop-in check of the views
and routed layouts (`make check-dropin`, with its planted fault) and the
integration notes' derates on both grades (`make views-derate`). The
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
