.. ==========================================================================
.. release.rst : release notes of fhtx 1.0
.. ==========================================================================

########################
fhtx release notes, 1.0
########################

1. Block
========

fhtx is the Vihuela-FHTX transmit precoding and beamspace compression
engine: one flat hardened ASAP7 block at 1105.92 MHz (904 ps) with eight
SRAM macros, an L-shaped outline of 216.27 x 144.18 um with the notch at the
northeast, full scan in 16 chains and clock gating. Release 1.0 is the
commit tagged ``v1.0`` on main. Its layout, sign-off and views come from
a clean checkout of commit 48a931b with an empty build folder, run
signoff-09, whose record is runs/signoff_09.rst. The tagged commit adds only
documents and run records to it.

2. Signed off
=============

The whole sign-off gives SIGNOFF PASS with ``--record`` in modes ``func``
and ``shift`` at SS, TT and FF, and every own check passes on the final
netlist and DEF. The table below gives the main figures of run signoff-09.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Run signoff-09
   * - setup slack, func at SS
     - at least 0
     - +21.0 ps
   * - hold slack at FF, both modes
     - at least 0
     - +9.1 ps
   * - static IR drop, VDD and VSS
     - at most 3%
     - 0.61% and 0.73%
   * - die area (bounding box of the L)
     - at most 31,600 um2
     - 31,182 um2
   * - utilization over the L, routed
     - 54%
     - 54.27%
   * - SLVT and RVT after recovery
     - at most 32%, at least 30%
     - 3.52% and 72.37%
   * - cell leakage at TT, before and after recovery
     - reported
     - 45.9 and 20.4 uW
   * - throughput and PRB latency
     - at least 92 per us, at most 36
     - 132.86 per us, 31 cycles

3. Listed misses and weaknesses
===============================

No item of the sign-off or of the own checks fails, and the pending list is
empty. The points below are weaker than the figures above suggest.

- Hold at FF is 9.1 ps in sign-off, against the ECO stage's target of 8 ps,
  which allows for the 4 to 6 ps that flat timing at a top may lose. That
  loss is taken from the sign-off notes, not measured: no flat timing of a
  top was run.
- The SRAMs have typical-only timing views, so SRAM paths, the SRAMs' power
  and the IR drop near them are estimates at every corner.
- The router's own checker leaves 138 markers on the framer pins at the
  notch edge, which it takes for an obstruction. Sign-off's routing and DRC
  checks find none there, and the flow counts markers off the notch edge
  apart (none).
- Two mutants survive (29 of 30 and 19 of 20 killed), both explained in
  the verification plan as unobservable at the ports.
- The LEF abstract is a rectangle with the notch obstructed on every layer
  but an M6 strip in front of the framer pins, not a true cut-out.

4. Views
========

``make views`` builds the hand-off views into ``build/views`` from the
routed files of the layout (``make route`` or ``make signoff`` first), and
reads each one back: GDS, LEF abstract, Liberty at SS, FF and TT, the
routed netlist, SPEF for each corner and the SDC of each mode. ``make
views-fault`` checks that the readback fails on a broken SPEF. The
integration notes describe the views, pins, budgets and clocking.

5. Not run
==========

- No top-level flat timing, and no timing of the views against a flat
  model of the block: the readback checks that the arcs exist, not their
  values.
- No SRAM layout, model or timing beyond the kit's abstracts and typical
  views; the LVS check traces metal to the SRAMs' pins only, and the kit
  has no antenna rules.
- No dynamic IR drop and no glitch power; the power figure comes from a
  simulation without cell delays.
- The LEF carries no antenna information.
- The timing views are written in mode ``func`` only, and the TT view,
  meant for power, carries the block's leakage but no internal or
  switching power.
