.. ==========================================================================
.. outline_01.rst : outline sized again at four lanes
.. ==========================================================================

##################################################
Run outline-01: the outline sized at four lanes
##################################################

1. Runs
=======

``LANES`` went from 5 to 4 (commit 3837813), and the outline, sized at 54%
from the five-lane area, was sized again. Two builds of the same RTL
(four lanes, the edge mend) ran through the whole flow in both grades with
``make final``:

* lanes-01, on release 1.2's outline of 534 rows, to measure the area;
* outline-01, on the new outline of 521 rows (commit ce6a897), followed by
  ``signoff run --only power,slack`` on each grade.

Utilization is the floorplan check's, on the final DEF: standard cells,
spares and taps with the macros over the L-shaped core, decap and fillers
left out.

2. Area and outline
===================

At 904 ps lanes-01 routed 12,544.4 um2 of cells, taps and macros, 50.58%
of the 24,802 um2 core. At 813.8 ps it reached 12,617 um2 after the ECO
stage and stopped at Vt recovery (section 4). The larger area at 54% asks
for a core of 23,365 um2, a height of 140.02 um, and so 519 rows rounded
up. The outline stage computes the weight channels from the width west of
the notch, and at 519 rows they would be 7.83 um, under the stage's 8 um
minimum:

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 20 20

   * - Rows
     - Height
     - Core of the L
     - Channels
     - 904 ps, lanes-01 area
     - 813.8 ps, lanes-01 area
   * - 518
     - 139.86 um
     - 23,312 um2
     - 7.776 um
     - 53.81%
     - 54.12%
   * - 519
     - 140.13 um
     - 23,387 um2
     - 7.830 um
     - 53.64%
     - 53.95%
   * - 520
     - 140.40 um
     - 23,493 um2
     - 7.938 um
     - 53.40%
     - 53.71%
   * - 521
     - 140.67 um
     - 23,598 um2
     - 8.046 um
     - 53.16%
     - 53.47%

The outline took 521 rows: 211.032 x 140.670 um, notch corner at 126.630,
77.490 um, a box of 29,686 um2 against release 1.2's 31,182 um2.

3. Figures
==========

outline-01 routed both grades with no router marker. The flow's figures
are at SS and FF with the flow's extraction, sign-off's at the same
corners with its own:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - fhtx, 904 ps
     - fhtx_1229, 813.8 ps
   * - setup after detailed routing, flow
     - +32.5 ps
     - +25.1 ps
   * - setup and hold after Vt recovery, flow
     - +17.3, +12.6 ps
     - +15.5, +12.6 ps
   * - setup and hold, sign-off
     - +18.4, +11.2 ps
     - +19.0, +9.9 ps
   * - standard cells, routed
     - 3,308.8 um2
     - 3,374.2 um2
   * - utilization over the L, routed
     - 53.15% (52.81% without spares)
     - 53.43% (53.07% without spares)
   * - power at TT, sign-off
     - 63.812 mW
     - 71.047 mW

::

    PASS utilization_routed_fhtx 53.15% of the L-shaped core routed (12542.7 um2 of 23598.3), 52.81% without the spares, at most 54.00%
    PASS utilization_routed_fhtx_1229 53.43% of the L-shaped core routed (12608.1 um2 of 23598.3), 53.07% without the spares, at most 54.00%

4. Vt recovery at 813.8 ps on the old outline
=============================================

In lanes-01 at 813.8 ps, setup fell from +29.0 ps after repair to +9.0 ps
after detailed routing, and Vt recovery, whose floor follows the worst
slack down, stopped when taking back its swaps did not lift the worst path
over that floor::

    vt_recover: 0 cells restored on paths under the floor, setup 7.5658 ps, hold 12.4551 ps
    Error: vt_recover.tcl, 290 vt_recover: setup 7.6 ps, hold 12.5 ps and 0 limit faults against 9.0, 12.5 and 0, with no swap to take back

The path was ``lm_valid`` into ``u_input.in_re``, which carried two hold
cells (41.0 and 66.1 ps) from the ECO stage, with the flop's clock 35.6 ps
earlier than the mean arrival that the port budget counts from. The
outline moved before this was followed further, and on the new outline
the grade signs off at +19.0 ps.

5. Not covered
==============

Sign-off ran power and slack only on outline-01, and the floorplan check
ran on its final DEF. The rest of sign-off ran in run signoff-19. Each
build used the fixed placement seed, and no seed spread was run at four
lanes. Hold at 813.8 ps is +9.9 ps against the 9 ps goal.
