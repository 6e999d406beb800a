.. ==========================================================================
.. signoff_06.rst : whole sign-off after the floorplan review fixes
.. ==========================================================================

##################################################
Run signoff-06: the layout at the 54% outline
##################################################

1. Run
======

The layout of commit 5851508 (534 rows, channels of 9.072 um derived from
the L, framer pins packed at the foot of the notch edge) was built from the
floorplan to GDS, with the ECO stage's hold target at 8 ps and the Vt
recovery as the last stage, and ``make signoff`` ran the whole sign-off with
``--record`` in both modes at SS, TT and FF, then the own checks on the
final netlist and DEF. The command passed every check:

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
            die_area_um2: 31182 (at most 31600)
    SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: the floorplan check on the final DEF (10 items,
utilization 54.27% of the L-shaped core routed), scan shift through the 16
chains (37 items), four-state reset on the RTL and the final netlist (30
items), equivalence of the final netlist to the RTL (proved), the Vt mix and
the clock arrival at the SRAM pins and port registers. The Vt and clock
checks failed on their planted faults, as they must. The command's summary
and main items are kept in runs/signoff/, its figures in runs/signoff.csv.

2. Figures
==========

The table below compares this run with run signoff-05, the first layout at
the 54% outline, and run signoff-04, the last on the 234.9 x 156.6 um
outline.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - signoff-04
     - signoff-05
     - signoff-06
   * - die area (bounding box)
     - 36,785 um2
     - 31,182 um2
     - 31,182 um2
   * - utilization over the L, routed
     - 46.18%
     - 54.25%
     - 54.27%
   * - setup slack, func at SS
     - +21.7 ps
     - +19.3 ps
     - +21.0 ps
   * - hold slack at FF, both modes
     - +2.9 ps
     - +8.8 ps
     - +7.8 ps
   * - static IR drop, VDD and VSS
     - 0.62% and 0.72%
     - 0.59% and 0.73%
     - 0.61% and 0.73%
   * - clock latency and skew at SS
     - 192 and 13 ps
     - 190 and 17 ps
     - 190 and 13 ps
   * - power on the workload at TT
     - 79.7 mW
     - 78.7 mW
     - 78.8 mW
   * - cells, their area
     - 28,181, 4,288.5 um2
     - 27,742, 4,219.6 um2
     - 27,704, 4,224.0 um2
   * - wire length
     - 196,949 um
     - 171,552 um
     - 167,920 um

The worst path to a framer output has +327.3 ps at SS in the flow's final
timing, against +207.4 ps in run signoff-05, where the pins reached up the
notch edge and some port buffers stood in the east channel.

The router's checker left 138 markers, all at the framer pins on the notch
edge, where it takes the notch for an obstruction, and none elsewhere. The
sign-off's routing and DRC checks found no violation.

3. Vt recovery and leakage
==========================

The table below gives the cell count by Vt and the standard cells' leakage
at TT, before recovery (ECO stage) and after it (the signed-off database).
The SRAMs add 1,031.2 uW by their typical view.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Database
     - SLVT
     - LVT
     - RVT
     - Cell leakage
   * - before recovery
     - 3,366 (12.15%)
     - 9,466 (34.17%)
     - 14,872 (53.68%)
     - 45.9 uW
   * - after recovery
     - 974 (3.52%)
     - 6,682 (24.12%)
     - 20,048 (72.37%)
     - 20.4 uW

Recovery cost 12.3 ps of setup slack at SS in the flow's timing (27.3 to
15.0 ps) and took hold at FF from 9.2 to 8.0 ps.

4. Hold at FF
=============

The ECO stage repairs the routed database to a hold target of 8 ps, because
flat timing at a top reads hold inside a block 4 to 6 ps worse than the block
alone. The routed database already had 9.2 ps, so the ECO stage changed
nothing, and the Vt recovery, which keeps 5 ps of hold, left 8.0 ps in the
flow and 7.8 ps in sign-off: 0.2 ps under the stated target, with hold met.
Run signoff-08 raised the hold that the recovery keeps and restored the
target.
The thinnest hold paths, from the flow's report at FF in ``func``, are all
scan shift paths from a flop's output to the next flop's scan input, as the
table below shows.

.. list-table::
   :header-rows: 1
   :widths: 44 44 12

   * - Startpoint
     - Endpoint (scan input)
     - Slack
   * - ``u_dft.h_i[1][35]``
     - ``u_dft.e2_i[2][1]``
     - 8.0 ps
   * - ``u_input.in_data[46]``
     - ``u_input.in_data[9]``
     - 10.4 ps
   * - ``u_input.in_data[117]``
     - ``u_input.in_data[91]``
     - 10.5 ps
   * - ``u_input.in_data[92]``
     - ``u_input.in_data[88]``
     - 10.6 ps
   * - ``u_input.in_data[122]``
     - ``u_input.in_data[126]``
     - 10.6 ps

The ``lm_data`` input path that was thinnest in run signoff-04 (+2.9 ps) is
no longer among them: the port buffers and the input register sit at the
west pins.

5. Not run
==========

The SRAM timing rests on typical-only views. No top-level flat timing was
run, so the 4 to 6 ps of hold that a top may lose is taken from the
project's reading of the sign-off notes, not measured.
