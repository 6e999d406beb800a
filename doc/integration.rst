.. ==========================================================================
.. integration.rst : notes for the chip integration of fhtx
.. ==========================================================================

###########################
fhtx integration notes
###########################

1. Block
========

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

3. Placement at the top
=======================

The outline is an L whose notch at the northeast corner is left for the
framer's packet buffer. The framer stream's pins lie on the notch's vertical
edge, the layer stream's on the west edge, and the clock, reset and scan
pins on the south edge. The block routes signals on M1 to M7; M8 and M9
carry only its supply mesh, whose M9 straps are the block's VDD and VSS
pins. The top joins them from above.

4. Clock and reset
==================

``clk`` is the only clock: 904 ps in ``func`` and 10 ns in ``shift``. The
block's tree is built from the south-edge pin, and the port registers lie
within a few picoseconds of the mean clock arrival, which the port budgets
of the interface specification count from. ``rst_n`` is synchronous and is
registered at its pin, so the top distributes it as data with 450 ps of
budget outside the block.

5. Supply
=========

The limit of 3% static drop per rail is the block's alone. In a hierarchy
the drops of the levels add, so the top must keep its own share of the
supply budget outside this figure.
