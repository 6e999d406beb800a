# Vihuela-FHTX

Vihuela-FHTX is the transmit precoding and beamspace compression engine of a
lower-split distributed-unit chip. One engine takes one resource element of
four 16-bit I/Q layers per beat from the layer mapper, precodes it into eight
antenna samples with weights held in six SRAMs, forms eight beams with an
unscaled 8-point DFT, keeps the four strongest beams of each 12-subcarrier
PRB and sends them to the fronthaul framer as block floating point. It is a
flat ASAP7 block at 1105.92 MHz (904 ps) with eight SRAM macros, an L-shaped
outline, full scan and clock gating.

![Routed layout, cells coloured by unit](runs/final_units.png)

The design is specified in the [Vihuela-FHTX engine datasheet](spec/fhtx.rst),
with its ports, handshakes and reset in the
[Vihuela-FHTX interface specification](doc/interface.rst). The review
findings and their tests are in the [design review table](doc/design_review.rst),
the test plan in the [verification plan](doc/verification.rst), the notes
for the level above in the [integration notes](doc/integration.rst), and the
runs in [runs/](runs/).

## Status

The block is **signed off**, as release 1.1: commit 3579330 on main,
release notes in [doc/release.rst](doc/release.rst). The whole sign-off gives
**SIGNOFF PASS** in both modes at SS, TT and FF, and every own check passes
on the final netlist and DEF: the floorplan check (utilization 54.27% of the
L-shaped core, the notch empty, pin sides, SRAM orientation and pairs), scan
shift through all sixteen chains, the four-state reset check, equivalence to
the RTL, the Vt mix and the clock arrival at the SRAM pins and port
registers. [signoff/pending](signoff/pending) is empty. Every figure below
comes from run signoff-11, `make signoff` and `make views` in a clean
checkout of commit 3579330 with an empty build folder (figures in
[runs/signoff.csv](runs/signoff.csv), record in
[runs/signoff_11.rst](runs/signoff_11.rst)); it reproduced the layout of
release 1.0 (commit 48a931b, run signoff-09) byte for byte. Release 1.1
adds timing views in mode `shift`, compares every timing view with the
routed block port by port, and routes without a single router marker; run
signoff-10 had signed off commit 4976dad before a review of the comparison
(design review table, section 6).

Nothing fails, but some points stay open and are listed in the release
notes (section 4): the SRAM figures rest on typical-only views, the views'
comparison tolerance (2 to 24 ps, from the views' tables) is wider than any
difference it found (2.0 ps), the LEF abstract obstructs the notch rather
than cutting it out, the hold margin kept for a flat top is taken from notes
and not measured, and two mutants survive, as the verification plan
explains.

The block is one flat level, so its timing is flat: one netlist and one set
of parasitics hold every register, clock gate and SRAM pin. Figures that
depend on the SRAMs rest on their typical-only views and are estimates.

### Outline

The outline is an L of 216.27 x 144.18 um (534 rows, 31,182 um2 of
bounding box against a limit of 31,600 um2) with the notch corner at
x = 129.762 um, y = 79.380 um. It is the tallest L on the row grid at which
the cells after the tree and repair fill 54% of the core (datasheet,
section 12.1). The six weight SRAMs stand west of the notch in a row at the
north, in three facing pairs with 9.072 um channels, and the band below them
joins the strip under the notch (section 12.2).

### RTL freeze

The RTL was frozen at commit e2b401a, which set `LANES` to 5. A later
change of the RTL needs a reason from a report, a review or a failing test,
named in its commit. One change followed, at commit 1017205, for the two
faults of the review of the later decisions (design review table, L1 and
L2). The re-floorplan at the 54% outline changed no RTL.

## Targets and results

The table below gives each target of the requirements against the figure
measured, with the run that gave it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS | 904 ps, met in both modes | +21.0 ps in func | signoff-11 |
| Hold at FF | met in both modes | +9.1 ps (ECO target 8 ps) | signoff-11 |
| Throughput | at least 92 REs per us | 132.86 | signoff-11, bench workload |
| PRB latency | at most 36 cycles | 31 | signoff-11, bench workload |
| Size | about 50,000 placed cells | 27,704 placed (plan corrected to about 30,000, datasheet section 11) | signoff-11 |
| Utilization over the L | 54% | 54.27% | signoff-11, floorplan check |
| Die area | at most 31,600 um2 | 31,182 um2 | signoff-11 |
| Outline | L, 1.5:1, notch 40% x 45% at the northeast | 216.27 x 144.18 um, notch corner at 129.762, 79.380 | signoff-11, floorplan check |
| Static IR drop | 3% per rail | 0.61% VDD, 0.73% VSS | signoff-11 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 3.52%, LVT 24.12%, RVT 72.37% (before: 12.15%, 34.17%, 53.68%) | signoff-11 |
| Leakage at TT | reported | cells 20.4 uW after recovery (45.9 uW before); SRAMs 1,031 uW by their typical view | signoff-11 |
| Coverage | 90% of lines and branches | 99.6% and 99.5% | signoff-11 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-11 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-11 |
| Equivalence | routed netlist equal to the RTL | proved | signoff-11 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-11 |
| Router markers | none | 0 (138 in release 1.0) | signoff-11 |
| Timing views against the block | within tolerance, SS and FF, both modes | 1,888 figures, largest difference 2.0 ps against 8.3 ps | signoff-11, `make views` |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, the unit tests of the views' comparison,
the regeneration check of the test cases, the testbench with coverage and
mutants, synthesis, the layout through detailed
placement, the floorplan check, the scan shift and four-state reset checks
with their planted faults, the equivalence check of the placed netlist, and
the early sign-off. `make signoff` rebuilds the layout to GDS from the
committed files, runs the whole sign-off and then the own checks on the
final netlist. `make views` writes the hand-off views (GDS, LEF, Liberty in
mode `func` at SS, FF and TT and in mode `shift` at SS and FF, netlist,
SPEF, SDC) from the routed layout, reads each one back, and compares each
timing view with the routed block timed flat, seeing the comparison fail
on a copy of a view with two moved arcs; `make views-fault` sees the
readback fail on a broken SPEF. The [integration notes](doc/integration.rst)
describe them.

Tools needed on the machine: `signoff` (the project's sign-off command;
only its SIGNOFF PASS signs the design off), OpenROAD, Yosys, KLayout,
Verilator, Python 3, and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the project's SRAM models |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated test vectors |
| `flow/` | constraints and the layout stages |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `scripts/` | small scripts of the own checks |
| `tools/` | everything that names the team's tools |
| `doc/`, `spec/` | documents |
| `runs/` | run table, run records, layout picture and report excerpts |
