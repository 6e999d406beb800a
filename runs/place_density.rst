.. ==========================================================================
.. place_density.rst : placement density and the improvement pass
.. ==========================================================================

#####################################
Run place-density: placement settings
#####################################

1. Cause
========

With 43% of the L in use, the global placer can spread the cells thinly or
pack them. Four target densities were placed from the same netlist and
floorplan, with the first supply grid, and timed at SS in mode func with
ideal clocks.

2. Result
=========

The table below gives the setup slack and the share of gcells over capacity
in a trial global route.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Density
     - Improvement pass
     - WNS (ps)
     - TNS (ps)
     - Crowded
   * - 0.45
     - no
     - -116.3
     - -596.2
     - 1.8%
   * - 0.55
     - no
     - -178.1
     - -2190.7
     - 3.4%
   * - 0.62
     - no
     - -102.7
     - -488.9
     - 2.8%
   * - 0.70
     - no
     - -170.1
     - -4482.3
     - 2.9%
   * - 0.62
     - yes
     - -56.7
     - -177.3
     - 2.5%

The slack does not follow the density in order, so one seed of each says
little beyond the best value. A density of 0.62 was kept, and the detailed
placement stage gained ``improve_placement``, which halved the worst slack for
2 s of run time.

The worst paths run from the input register (``u_input.in_data``) to the first
multiplier stage of lane 2 (``u_lanes.g_lane[2].u_cmul.re_a``), through 17
cells of logic, so they are set by the RTL and not by the placement. A trial
``repair_timing -setup`` on the placed layout met timing (WNS +30.7 ps) for
7 um2 of cells. That repair is left to the stage after the clock tree.

3. Not checked
==============

Other seeds, routability-driven placement, and hold were not tried.
