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
signed-off layout. The table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``fhtx.gds``
     - layout, cells as instances, SRAMs as the kit's abstracts
   * - ``fhtx.lef``
     - abstract with the L-shaped outline, pins and obstructions
   * - ``fhtx_slow.lib``, ``fhtx_fast.lib``, ``fhtx_typ.lib``
     - timing views at SS, FF and TT, each written in a session of its
       own and without the input driver, which the level above times
   * - ``fhtx.v``
     - final netlist, taps and fill left out
   * - ``fhtx.spef``
     - parasitics of the final layout
   * - ``fhtx.sdc``
     - constraints of both modes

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
