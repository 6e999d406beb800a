.. ==========================================================================
.. place_outline.rst : outline of the L against the placed area
.. ==========================================================================

################################
Run place-outline: the L outline
################################

1. Run
======

The synthesized netlist of 20,419 cells was taken through the floorplan and
placement stages on the outline of the architecture plan, 234.9 x 156.6 um
with the notch above x = 140.94 um and y = 86.13 um. The placed figures
below were then used to derive the outline for a utilization of 54%.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Value
   * - placed standard cells
     - 22,243
   * - their area
     - 3,481.4 um2
   * - taps and row end caps (4,285)
     - 125.0 um2
   * - SRAM macros
     - 9,129.1 um2
   * - core of the L, 1.08 um inside the die
     - 29,323.0 um2
   * - utilization over the L
     - 43.43%

2. Derivation
=============

For a height H and a core margin m the core of the L holds
1.23 H^2 - 5 m H + 4 m^2. The placed area plus the 650 um2 that the plan
allows for the clock tree, hold and repair buffers comes to 13,386 um2, which
at 54% asks for a core of 24,788 um2 and so a height of 144.2 um. The notch
floor of that L, 0.55 H, lies at 79.3 um, under the tops of the weight SRAMs
at 85.1 um, so the three weight pairs under the notch would reach 5.8 um into
it.

No other arrangement keeps the SRAMs out of the notch at that height. The
SRAMs cannot lie on their side: turned by 90 degrees, their pins end up on a
horizontal edge off the M4 tracks, and the router and OpenROAD both found no
access point for any of the 267 signal pins of a turned weight SRAM
(DRT-0073). Standing, the three pairs need 140.6 um west of the notch edge,
which lies at 0.9 H, so the height would have to be 157.4 um, and the row
would cover the west edge where the layer stream enters.

The outline therefore stays at a height of 156.6 um, the lowest on the row
grid whose notch floor (86.13 um) clears the SRAMs. The 54% target cannot be
met on it with this netlist: it would take about 6,580 um2 of placed cells
and buffers, against 4,130 um2 placed and allowed.

3. Result
=========

The floorplan check passes the outline, the notch keep-out, the pin sides,
the SRAM pairs, the chains, the scan enable tree, the supplies and the
layers, and fails the utilization:

::

    PASS outline      234.900 x 156.600 um, notch 0.400 of the width and 0.450 of the height, floor at 86.130 um
    FAIL utilization  43.43% of the L-shaped core, target 54% (from 51 to 55% after placement)

A later synthesis of changed RTL, with 20,182 cells, placed at 43.27%. The
utilization after the clock tree was not measured. Sign-off reads its own
utilization over the bounding box of the core (35,944 um2), not over the L.
