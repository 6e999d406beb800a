.. ==========================================================================
.. grade_01.rst : trial of the released RTL at 813.8 ps
.. ==========================================================================

##################################################
Run grade-01: the released RTL at 1228.8 MHz
##################################################

1. Run
======

The RTL of release 1.1, unchanged, was synthesized with the clock at
813.8 ps and taken through the layout of release 1.1: the same floorplan,
macros, pins, grid, scan swap and stitch, placement, tree, repair, routing,
ECO and Vt recovery. It is the first step of the plan for the 1228.8 MHz
grade (architecture plan, section 9), and it decides whether the RTL has to
change. Timing is read at SS in mode ``func`` with scan flops, clock gates,
the SDC's OCV derates and 27 ps of setup uncertainty, with ideal clocks and
wires estimated from the placement at placement, and propagated clocks
after the tree. Every stage ran on 8 threads. The clock pin took the mean x
of this placement's flops (104.080 um), 0.384 um west of the 904 ps grade's
pin, which the level's flow now fixes (section 4).

Synthesis at 813.8 ps gave 25,747 cells against 24,747 at 904 ps, and took
more of the fast cells: 17.2% SLVT and 33.7% LVT against 10.1% and 24.9%.
It estimated the clock met with 1 ps to spare.

2. Placement
============

The table below gives the worst setup slack into each unit, the SRAM pins
and each port group, from the placement report (``place_units.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Endpoints
     - Slack (ps)
     - Worst path
   * - input
     - +56.2
     - ``lm_slot`` to the bank select
   * - weight fetch
     - +26.4
     - input RE flag to the read address
   * - precoding lanes
     - -26.6
     - input data register to a lane multiplier's operand register
   * - lane sum
     - -1.1
     - product cycle to the first sum
   * - DFT
     - +24.7
     - ``h_i`` to ``b_q``, the last stage
   * - serializer
     - +246.2
     - beam counter to the beam register
   * - block statistics
     - +8.0
     - serializer output to the first square sum
   * - sorter
     - +92.9
     - candidate power to the list
   * - scaler
     - +93.0
     - candidate power to the list copy
   * - output
     - +88.7
     - ``rst_n`` to ``fh_valid``
   * - SRAM pins
     - +5.3
     - input data register to a weight macro's address
   * - ``lm_*`` inputs
     - +56.2
     - ``lm_slot`` to the bank select
   * - ``lm_ready``
     - +78.2
     - its register to the port
   * - ``fh_ready``
     - +114.0
     - port to the skid buffer
   * - ``fh_*`` outputs
     - +274.9
     - ``fh_valid`` register to the port
   * - ``rst_n``
     - +88.7
     - port to ``fh_valid``
   * - ``scan_in``
     - +187.2
     - port to a statistics register's scan input

WNS was -26.6 ps and TNS -211.6 ps, with 27,577 cells (4,184.3 um2) at
54.11% of the L-shaped core. Between units, weight fetch to lanes had
-15.8 ps, lane sum to DFT +32.1 ps and serializer to statistics +8.0 ps.

The plan's estimate for the DFT's last stage, about -69 ps, came from the
904 ps netlist's +21 ps. Synthesized for 813.8 ps the same stage places at
+24.7 ps. No unit is more than 30 ps short, and the worst paths are the
fan-out of the input and weight registers to the five lanes, which the tree
and repair can still size. The RTL lever of the plan was therefore held
back, and the run went on through the layout.

3. Layout
=========

The table below gives the flow's figures after each stage, the worst over
modes ``func`` and ``shift``, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
     - Note
   * - tree
     - -50.8
     - -29.1
     - 27,781
     - 4,239.0
     - propagated clocks
   * - repair
     - +24.5
     - +10.0
     - 28,447
     - 4,313.1
     -
   * - global route
     - +20.5
     - +10.0
     - 28,917
     - 4,354.3
     - overflow 0
   * - detailed route
     - +24.5
     - +7.9
     - 28,917
     - 4,354.3
     - 0 markers
   * - ECO
     - +24.5
     - +10.6
     - 29,318
     - 4,384.5
     - 401 hold cells
   * - Vt recovery
     - +15.3
     - +10.5
     - 29,318
     - 4,384.5
     -

Global route left no overflow, and the middle channel's guides took at most
26.8% of its M3 tracks (28.8% in release 1.1). The Vt mix went from 18.48%
SLVT, 33.05% LVT and 48.47% RVT to 6.88%, 29.90% and 63.23%, and the cells'
leakage at TT from 67.1 uW to 36.4 uW.

At the ECO stage, before recovery, the port registers stood within 4.0 ps
of the mean clock arrival at SS (180.9 ps). The table below gives the worst
setup path of each port group there, from the clock check's report
(``clock_14_eco.txt``), with the clock arrival at its register. The
budgets count from the mean arrival, so the tree's insertion does not come
out of them, and ``lm_ready`` kept +64.5 ps where the plan feared about
107 ps for clock-to-output, buffer and wire in all.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Ports
     - Slack (ps)
     - Clock (ps)
     - Register
   * - ``lm_ready``
     - +64.5
     - 183.3
     - ``u_input.lm_ready``
   * - ``fh_*`` outputs
     - +235.8
     - 178.5
     - ``u_beam_path.u_output.fh_valid``
   * - ``lm_*`` inputs
     - +54.3
     - 183.3
     - ``u_input.lm_ready``
   * - ``fh_ready``
     - +93.9
     - 178.7
     - ``u_beam_path.u_output.skid[0][11]``
   * - ``rst_n``
     - +52.8
     - 178.5
     - ``u_beam_path.u_output.fh_valid``

4. Result
=========

The released RTL closes at 813.8 ps through the whole layout with the
release's flow and settings, so the 1228.8 MHz grade takes no RTL change,
and the 904 ps grade keeps its RTL as released. The grade's own flow differs
from the trial in one point: the clock pin stands where the 904 ps grade
has it (x = 104.464 um), so that the two grades have the same pins.

Sign-off's timing groups on this layout (``signoff run --only
slack,electrical,clocks,sdc``) passed: setup +20.8 ps at SS and hold
+10.5 ps at FF in both modes, clock latency 181.7 ps and skew 12.3 ps at
SS, and the port registers within 6.4 ps of the mean arrival. The trial ran
on 8 threads in every stage, which the flow's settings do not use, so its
layout is not the one signed off.
