# Vihuela-FHTX

Vihuela-FHTX is the transmit precoding and beamspace compression engine of a
lower-split distributed-unit chip. One engine takes one resource element of
four 16-bit I/Q layers per beat from the layer mapper, precodes it into eight
antenna samples with weights held in six SRAMs, forms eight beams with an
unscaled 8-point DFT, keeps the four strongest beams of each 12-subcarrier
PRB and sends them to the fronthaul framer as block floating point. It is a
flat ASAP7 block at 1105.92 MHz (904 ps) with eight SRAM macros, an L-shaped
outline, full scan and clock gating.

![Routed layout](runs/final.png)

The design is specified in the [Vihuela-FHTX engine datasheet](spec/fhtx.rst),
with its ports, handshakes and reset in the
[Vihuela-FHTX interface specification](doc/interface.rst). The review
findings and their tests are in the [design review table](doc/design_review.rst),
the test plan in the [verification plan](doc/verification.rst), and the runs
in [runs/](runs/).

## Status

The whole sign-off gives **SIGNOFF PASS**: run signoff-04 recorded it on
the layout of the RTL change of commit 1017205 with port buffers (figures
in [runs/signoff.csv](runs/signoff.csv)). The design is **not signed off**,
because one target that the project's own scripts measure is missed: the
utilization over the L-shaped core is 46.2% against 54%. It stays listed in
[signoff/pending](signoff/pending) with its cause (Vihuela-FHTX engine datasheet, section 12.1):
the outline that 54% asks for would put the 84 um weight macros into the
notch, and three arrangements that keep them out were tried. Every other own
check passes on the final netlist: scan shift through all sixteen chains,
the four-state reset check, equivalence to the RTL, the Vt mix, the clock
arrival at the SRAM pins and port registers, and the notch keep-out.

By class, run signoff-04 has no failing item in setup, hold, electrical,
clocks, routing, DRC, LVS, IR, power or function; the one miss is the
utilization above.

The block is one flat level, so its timing is flat: one netlist and one set
of parasitics hold every register, clock gate and SRAM pin.

### RTL freeze

The RTL was frozen at commit e2b401a, which set `LANES` to 5. A later
change of the RTL needs a reason from a report, a review or a failing test,
named in its commit. One change followed, at commit 1017205, for the two
faults of the review of the later decisions (design review table, L1 and
L2): `lm_ready` and `fh_valid` now fall at the first edge that samples
`rst_n` low, and the output flags are reset.

The outline that 54% would set for the frozen netlist (4,289 um2 of cells,
125 um2 of taps and 9,129 um2 of macros in run signoff-04, over a core
1.08 um inside the die) is an L of 217.5 x 145.0 um, 25,857 um2 of die,
with the notch corner at x = 130.49 um, y = 79.74 um. That notch floor lies
under the weight macro tops, so the outline is frozen instead at the lowest
one that clears them: an L of 234.9 x 156.6 um, 30,164 um2 of die, with the
notch corner at x = 140.94 um, y = 86.13 um.

## Targets and results

The table below gives each target of the requirements against the figure
measured, with the run that gave it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS | 904 ps, met in both modes | +21.7 ps in func | signoff-04 |
| Hold at FF | met in both modes | +2.9 ps | signoff-04 |
| Throughput | at least 92 REs per us | 132.86 | signoff-04, bench workload |
| PRB latency | at most 36 cycles | 31 | signoff-04, bench workload |
| Size | about 50,000 placed cells | 28,181 placed (plan corrected to about 30,000, datasheet section 11) | signoff-04 |
| Utilization over the L | 54% | 46.2%, pending | signoff-04, floorplan check |
| Outline | L, 1.5:1, notch 40% x 45% at the northeast | 234.9 x 156.6 um, notch corner at 140.94, 86.13 | route-04 |
| Static IR drop | 3% per rail | 0.62% VDD, 0.72% VSS | signoff-04 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 3.20%, LVT 24.01%, RVT 72.78% (before: 20.78%, 27.06%, 52.16%) | signoff-04 |
| Leakage at TT | reported | cells 21.0 uW after recovery (68.1 uW before); SRAMs 1,031 uW by their typical view | signoff-04 |
| Coverage | 90% of lines and branches | 99.6% and 99.5% | signoff-04 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-04 |
| DRC and LVS | clean | clean (stock-block rules not judged) | signoff-04 |
| Equivalence | routed netlist equal to the RTL | proved | signoff-04 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; utilization pending | signoff-04 |

Figures that depend on the SRAMs rest on their typical-only views and are
estimates.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, the regeneration check of the test cases, the
testbench with coverage and mutants, synthesis, the layout through detailed
placement, the floorplan check, the scan shift and four-state reset checks
with their planted faults, the equivalence check of the placed netlist, and
the early sign-off. `make signoff` rebuilds the layout to GDS from the
committed files, runs the whole sign-off and then the own checks on the
final netlist. `make views` writes the hand-off views (GDS, LEF, Liberty at
SS, FF and TT, netlist, SPEF, SDC) from the routed layout and reads each one
back, as the [integration notes](doc/integration.rst) describe.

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
