.. ==========================================================================
.. integration.rst : notes for the chip integration of fhtx
.. ==========================================================================

###########################
fhtx integration notes
###########################

1. Block
========

These notes describe release 1.0, whose figures come from run signoff-09, a
clean checkout of commit 48a931b.

fhtx is one flat hardened block with the top module ``fhtx``. Its timing
inside the block is flat: every register, clock gate and SRAM pin is timed
in one netlist with the block's own parasitics, so the block has no internal
level whose budgets must add up.

2. Views
========

``make views`` writes the hand-off views into ``build/views`` from the
routed files of the layout, and then reads each one back. It never reruns a
layout stage, so ``make route`` must come first. The table below lists the
views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``fhtx.gds``
     - layout as sign-off reads it, cells as instances of the kit's
       layouts, SRAMs as empty cells
   * - ``fhtx.lef``
     - abstract: outline box with the notch obstructed on every layer but
       an M6 strip in front of the framer pins, signal pins on M4 to M7,
       VDD and VSS on M9, obstructions over the routed area
   * - ``fhtx_slow.lib``, ``fhtx_fast.lib``, ``fhtx_typ.lib``
     - timing views in ``func`` at SS, FF and TT, with the block's
       leakage, each written in a session of its own and without the
       input driver, which the level above times
   * - ``fhtx.v``
     - final netlist, taps and fill left out
   * - ``fhtx_slow.spef``, ``fhtx_fast.spef``, ``fhtx_typ.spef``
     - parasitics of the final layout for each corner
   * - ``fhtx_func.sdc``, ``fhtx_shift.sdc``
     - constraints of each mode as signed off, written flat at SS
   * - ``readback.txt``
     - result of the readback

The LEF macro is a rectangle, and the kit's technology has no overlap layer
to draw an L, so the notch is given as an obstruction on every layer rather
than as a cut-out. On M6 a strip of the notch stays open in front of the
framer pins, from the notch floor to a micron above the highest pin, so that
the framer's wires reach them from the notch.

The kit has one set of extraction rules, so the three SPEF files hold the
same values, as in sign-off, which extracts the routed layout once for SS,
TT and FF. In the SDC files the port budgets count from the register that
lies nearest the mean clock arrival at SS.

The readback loads the LEF and Liberty in OpenROAD, links the netlist
against the kit's LEF and Liberty of each corner, and checks that each SPEF
annotates every net with a load. It also holds the abstract's pins to the
netlist's ports and the die's edges, the timing views' arcs to the ports
that the ``func`` budgets name, and the GDS's outline and cells to the
routed DEF. ``make views-fault`` breaks a copy of the fast SPEF and passes
only if the readback then fails.

The SRAM macros have a typical timing view only. Figures that depend on
them, at every corner, are estimates, and the constraints derate them by
10% each way.

3. Outline and pins
===================

The block is an L: a bounding box of 216.27 x 144.18 um with a notch at the
northeast corner above x = 129.762 um and y = 79.380 um, left for the
framer's packet buffer. The notch holds no row, cell, wire or supply shape.
The core lies 1.08 um inside the die. The block routes signals on M1 to M7,
and M8 and M9 carry only its supply mesh. The table below gives the pins by
side and layer.

.. list-table::
   :header-rows: 1
   :widths: 28 28 24 20

   * - Ports
     - Edge
     - Span (um)
     - Layers
   * - ``lm_*`` (133)
     - west
     - y 4.08 to 54.82
     - M4 and M6, alternating
   * - ``fh_*`` (69)
     - notch's vertical edge, x 129.762
     - y 80.58 to 89.28
     - M6
   * - ``scan_in``, ``scan_out`` (32), ``rst_n``, ``scan_en``
     - south
     - x 4.08 to 74.02
     - M5 and M7, alternating
   * - ``clk``
     - south
     - x 104.7
     - M7
   * - ``VDD``, ``VSS`` (10 straps each)
     - M9 straps over the L
     - 1.6 um wide, 21.6 um pitch
     - M9

The framer pins are packed at the foot of the notch edge, two M6 tracks
apart, with their port buffers and the output register in the strip under
the notch. The level above reaches them on M6 from the notch, where the
abstract leaves a strip open.

4. Supply
=========

VDD and VSS are the M9 straps of the block's mesh (M1 and M2 rails, M5 to M7
straps, an M8 and M9 mesh), and the top joins them from above. The
requirements allow 3% of static drop per rail. Run signoff-09 measured 0.61%
on VDD and 0.73% on VSS at the workload, fed at the M9 straps as ideal
sources, with 6 mW for each 256x128 SRAM and 2 mW for each 256x32. This is
the block's own drop: in a hierarchy the drops of the levels add, so the top
must hold its own share of the supply budget outside this figure.

5. Clock and reset
==================

``clk`` is the only clock: 904 ps in ``func`` and 10 ns in ``shift``. The
block's tree is built from the south-edge pin. The table below gives its
arrival at the 4,034 register and 8 SRAM clock pins from the routed layout of
run signoff-09, which the timing views carry as the clock pin's latency.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
   * - SS
     - 182.6
     - 196.6
     - 188.8
     - 14.0
   * - FF
     - 108.6
     - 118.9
     - 114.5
     - 10.3

The port budgets count from the mean arrival, and the port registers lie
within 6.5 ps of it at SS. ``rst_n`` is synchronous and registered at its
pin, so the top distributes it as data. ``lm_ready`` and ``fh_valid`` are
low from the first edge that samples ``rst_n`` low until at least four
cycles after its release, and the engine discards REs until the second
``lm_slot`` RE after reset (Vihuela-FHTX interface specification,
section 5).

6. Port budgets
===============

Each budget is the delay that the level above takes outside the block, from
or to the clock edge at the pin, as the table below gives. The block meets
the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Ports
     - Mode
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``lm_*``
     - ``func``
     - 0 and 0.490
     - 0 and 0.490
   * - ``fh_*``
     - ``func``
     - 0 and 0.320
     - 0 and 0.320
   * - ``rst_n``
     - ``func``
     - 0 and 0.450
     - none
   * - ``scan_*``
     - ``func``
     - 0 and 0.450
     - 0 and 0.450
   * - every port but ``clk``
     - ``shift``
     - 0 and 4.0
     - 0 and 4.0

Every input is driven by a BUFx2 in RVT and every output drives 4 fF. In
``func``, ``scan_en`` is 0 by case analysis.

7. Scan
=======

Every flop is a scan flop, in 16 chains of 251 or 252 flops from
``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` on every scan enable and
clock gate. The scan flop has only an inverted output, so data is inverted
at each flop along a chain. Shift runs in mode ``shift`` at 10 ns.

8. Timing views
===============

The timing views are written in mode ``func`` at SS (0.63 V, 100 C) and FF
(0.77 V, 0 C), and at TT (0.70 V, 25 C) for power, each in a session of its
own. The SRAM macros have a typical timing view only, read at every corner
and derated by 10% each way, so every figure that rests on them is an
estimate. The views carry the block's leakage at each corner, SRAMs
included.

9. Vt mix and leakage
=====================

The routed layout is recovered to higher Vt where every scene keeps its
slack, and the recovered database is the one signed off. The table below
gives the cell count by Vt and the leakage of the standard cells at TT
before and after recovery, from run signoff-09. The SRAMs add 1,031.2 uW by
their typical view.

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
