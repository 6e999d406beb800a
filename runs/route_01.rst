.. ==========================================================================
.. route_01.rst : first routed run and the SRAM clock pins
.. ==========================================================================

########################################
Run route-01: clock tree and first route
########################################

1. Run
======

The stages after placement were run for the first time on the placed
database of run place-outline (``LANES`` = 4, 22,243 placed cells). Timing
is in modes ``func`` and ``shift`` at SS and FF in one session, with the
SDC read again once the tree is built.

2. SRAM clock pins
==================

The first tree was built with the clock pins of the eight SRAMs taken off
the clock net, and each pin was then joined to the ungated leaf net whose
driver stood nearest. Only 39 ungated leaf nets exist, mostly over the
lanes, so the far weight macros were joined 37 to 97 um from their driver.
Their clock came late and hold into their write data failed at FF:

::

    u_bank_b.g_macro[2].u_ram/wd_in[20] (fakeram_256x128)  382.80  215.09 -167.71 (VIOLATED)
         449.28 network latency u_bank_b.g_macro[2].u_ram/clk

The tree was then built with the SRAM pins left on the clock net. The
builder balanced them with the registers, so they stay on the net in
``cts.tcl``. The table below compares the two trees at SS, before repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - pins joined afterwards
     - pins on the net
   * - register latency
     - 170 to 222 ps
     - 171 to 222 ps
   * - SRAM latency (late)
     - up to 449 ps
     - 209 to 216 ps
   * - hold WNS, all scenes
     - -169.3 ps
     - -29.8 ps
   * - hold TNS, all scenes
     - -27,918 ps
     - -299 ps

3. Other findings
=================

The filler placer stopped with ``DPL-0050 No fillers found for SLVTN``
when only RVT fillers were offered, because a gap takes the implant of its
neighbours. Fillers of all three flavours are now offered.

The first figures after detailed routing were read without the extracted
wires, because the extraction reaches the timer only with ``-for_timing``
(hold read -32.1 ps). With it, the routed hold at FF was +3.0 ps.

The router ended with 138 markers, all on the 69 framer pins on the notch
edge, one end-of-line spacing and one short to an obstruction at
x = 140.94 um for each pin. The router treats the notch as an obstruction
and the pins touch it, because they lie on the die boundary there. A check
of the same DEF by OpenROAD's ``drt::check_drc`` showed none of these, but
212 other markers of its own.

The ECO stage left the routed database as it was, since every scene met
its targets of 0 ps. Its repair path was tried once on a copy with targets
of 40 ps for setup and 8 ps for hold: it added 405 cells, rerouted in 72 s
with the same 138 markers, and ended at +39.8 ps of setup and +10.0 ps of
hold.

4. Figures
==========

The table below gives the figures of each stage. Slacks are the worst over
both modes and both corners, hold is at FF.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 12 12 12

   * - Stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - markers
     - cells
   * - 9_cts
     - -74.7
     - -342.8
     - -29.8
     -
     -
     - 22,491
   * - 10_repair
     - 25.0
     - 0
     - 10.0
     -
     -
     - 22,854
   * - 11_groute
     - 23.4
     - 0
     - 10.0
     - 0
     -
     - 23,272
   * - 12_droute
     - 23.1
     - 0
     - 3.0
     -
     - 138
     - 23,272

5. Not checked
==============

Sign-off was not run on this database, which the placement of ``LANES`` = 5
replaced.
