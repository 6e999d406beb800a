# Vihuela-FHTX

Vihuela-FHTX is the transmit precoding and beamspace compression engine of a
lower-split distributed-unit chip. One engine takes one resource element of
four 16-bit I/Q layers per beat from the layer mapper, precodes it into eight
antenna samples with weights held in six SRAMs, forms eight beams with an
unscaled 8-point DFT, keeps the four strongest beams of each 12-subcarrier
PRB and sends them to the fronthaul framer as block floating point. It is a
flat ASAP7 block at 1105.92 MHz (904 ps) with eight SRAM macros, an L-shaped
outline, full scan and clock gating.

![Placed layout](runs/placed.png)

The datasheet is [spec/fhtx.rst](spec/fhtx.rst). The ports and handshake
rules are in [doc/interface.rst](doc/interface.rst), the review findings and
their tests in [doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/).

## Status

The design is **not signed off**. The RTL, the model, the testbench and the layout through
detailed placement are complete at full size and pass CI (`make ci`, 9 of 9
steps at commit 6b9d282). The layout after placement (clock tree, routing,
GDS) and the whole sign-off run are in progress. The items that do not meet
their target are listed in [signoff/pending](signoff/pending).

## Targets and results

The table below gives each target of the requirements against the figure
measured, with the run that gave it. Figures at placement use ideal clocks
and estimated wires.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock at SS | 904 ps, setup met | WNS -36.4 ps at placement | place-lanes-5, commit e2b401a |
| Hold at FF | met | not yet measured | |
| Throughput | at least 92 REs per us | 132.86 | bench workload, commit cc234e6 |
| PRB latency | at most 36 cycles | 31 | bench workload, commit cc234e6 |
| Size | about 50,000 placed cells | 26,540 placed (plan corrected to about 30,000) | place-lanes-5 |
| Utilization over the L | 54% | 45.5%, pending | place-lanes-5 |
| Outline | L, 1.5:1, notch 40% x 45% at the northeast | 234.9 x 156.6 um, notch above x 140.94, y 86.13 | place-outline |
| Static IR drop | 3% per rail | 1.22% VDD, 1.25% VSS, estimated with a toggle rate of 0.2 | place-lanes-5 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | 12.3% SLVT, 22.1% LVT, 65.7% RVT after synthesis, before recovery | synthesis, commit e2b401a |
| Leakage at TT | reported | not yet measured | |
| Coverage | 90% of lines and branches | 99.6% and 99.5% | commit cc234e6 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | commit cc234e6 |
| Early sign-off | lock, sdc, constrained, exceptions, taps in both modes | SIGNOFF PARTIAL, all passed | placed DEF, commit e2b401a |
| Equivalence | placed netlist equal to the RTL | proved | commit e2b401a |
| Sign-off | SIGNOFF PASS | not yet run | |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, the regeneration check of the test cases, the
testbench with coverage and mutants, synthesis, the layout through detailed
placement, the floorplan check and its planted fault, the equivalence check
of the placed netlist, and the early sign-off. `make signoff` rebuilds the
layout to GDS and runs the whole sign-off.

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
| `scripts/` | small helpers of the own checks |
| `tools/` | everything that names the team's tools |
| `doc/`, `spec/` | documents |
| `runs/` | run table, run records, layout picture and report excerpts |
