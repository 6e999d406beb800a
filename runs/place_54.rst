.. ==========================================================================
.. place_54.rst : placement and global route at the 54% outline
.. ==========================================================================

##################################################
Runs place-54: the weight row west of the notch
##################################################

1. Runs
=======

The frozen netlist (24,747 cells) was taken through the floorplan and
placement stages with all six weight macros west of the notch, in three
facing pairs with the backs of neighbouring pairs abutting. Each outline was
placed twice, once with the weight row at the north of the west part and
once at the south (``FLOOR_SRAM_ROW`` = ``south``, in a folder of its own).
Setup is read at SS in mode ``func`` with ideal clocks, scan flops, clock
gates, the SDC's OCV derates and uncertainty, and wires estimated from the
placement. The trial global route of the placement report found no overflow
in any run.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 12 12 14 14

   * - Run
     - Outline
     - Row
     - WNS (ps)
     - TNS (ps)
     - Cell area (um2)
     - Utilization
   * - place-54-north-537
     - 537 rows
     - north
     - +4.3
     - 0.0
     - 4,084.6
     - 53.12%
   * - place-54-south-537
     - 537 rows
     - south
     - -36.2
     - -241.5
     - 4,097.6
     - 53.22%
   * - place-54-north-534
     - 534 rows
     - north
     - +17.5
     - 0.0
     - 4,077.3
     - 53.67%
   * - place-54-south-534
     - 534 rows
     - south
     - -62.1
     - -208.8
     - 4,109.8
     - 53.85%

2. Outline
==========

The first pair used the 537-row outline (217.51 x 144.99 um) with 9.25 um
channels. After the tree and repair the north row's cells took 4,186.5 um2,
53.53% of its core, so that outline missed the target. The same area at 54%
asks for a height of 144.29 um, and the tallest outline on the row grid under
it has 534 rows (216.27 x 144.18 um, notch corner at 129.762, 79.380 um).
West of the notch its core is 127.60 um wide, so each channel can be at most
9.09 um, and the channels became 9.05 um. The second pair used that outline.
After the tree and repair of run groute-54 the cells took 4,175.6 um2, 54.07%
of the core.

3. North against south
======================

The table below gives the paths between units that the floorplan stretches,
from the placement report at 534 rows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Path
     - North (ps)
     - South (ps)
   * - lane sum to DFT
     - +48.9
     - +28.8
   * - serializer to statistics
     - +17.5
     - +6.6
   * - weight fetch to lanes
     - +31.8
     - +5.9
   * - worst path
     - +17.5
     - -62.1

With the south row, the easternmost weight macro stands between the band
above the row and the strip under the notch, and no row joins the two. The
placer split the beam path across the macro, and the worst path, inside the
DFT (``u_dft.g_i[0][5]`` to ``u_dft.h_i[0][46]``), lost 80 ps against the
north row. With the north row the band below the macros and the strip form
one region, and the lanes sit under the channel mouths. The north row was
kept. The pictures runs/placed.png and runs/placed_south_row.png show both
placements.

4. Global route
===============

Run groute-54 took the north row at 534 rows through the tree, repair and
global route. The router found no overflow, and the table below gives the
share of the channel tracks that its guides take, from the stage's channel
report (11_groute_channels.rpt).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Channel
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Overflow
   * - west
     - 4.6%
     - 6.1%
     - 12.0%
     - 7.2%
     - 6.5%
     - 7.6%
     - 0
   * - middle
     - 14.7%
     - 28.8%
     - 21.5%
     - 13.9%
     - 13.7%
     - 14.8%
     - 0
   * - east
     - 4.6%
     - 10.0%
     - 12.8%
     - 6.9%
     - 7.8%
     - 5.1%
     - 0

The middle channel carries the most, because the lanes gather under it. At
global route the setup slack at SS was +21.7 ps and the hold slack at FF
+10.2 ps, both modes, with 27,742 cells (4,219.6 um2).
