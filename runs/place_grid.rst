.. ==========================================================================
.. place_grid.rst : supply grid pitch against the static drop
.. ==========================================================================

##################################
Run place-grid: supply strap pitch
##################################

1. Cause
========

The first grid had M5 and M6 straps every 5.4 um and M7, M8 and M9 straps
every 21.6 um. The static drop was estimated on the placed layout with each
rail fed over all its M9 straps, each weight SRAM at 6 mW and each grid SRAM
at 2 mW, and a toggle rate of 0.2 on all other nets, at 0.63 V. The drop
reached 3.22% on VDD and 3.31% on VSS, over the limit of 3% per rail. The
worst pin was the clock gate of the lanes beside the west edge of the first
weight pair:

::

    u_lanes.u_gate_a.u_icg,VDD,M1,90.6930,76.4100,0.609722

2. Fix
======

Three grids were placed from the same pins stage. The table below gives the
strap pitches in um, the estimated drop, the share of gcells over capacity
in a trial global route, and the setup slack at placement.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 8 8 12 12 12 14

   * - Grid
     - M5
     - M6
     - M7
     - M8
     - VDD drop
     - VSS drop
     - Crowded
     - WNS (ps)
   * - first
     - 5.4
     - 5.4
     - 21.6
     - 21.6
     - 3.22%
     - 3.31%
     - 2.5%
     - -56.7
   * - A
     - 5.4
     - 5.4
     - 10.8
     - 10.8
     - 2.63%
     - 2.78%
     - 2.6%
     - -42.7
   * - B
     - 2.7
     - 2.7
     - 21.6
     - 21.6
     - 1.57%
     - 1.76%
     - 3.7%
     - -41.3
   * - C
     - 2.7
     - 5.4
     - 10.8
     - 10.8
     - 1.38%
     - 1.52%
     - 2.6%
     - -47.1

Grid C was kept. Its denser M5 shortens the rails and doubles the vias onto
the SRAMs' M4 supply pins, and it leaves M6, the busiest layer in the trial
route, as it was.

3. Not checked
==============

The drop is an estimate with an assumed toggle rate. Sign-off measures it at
the workload's activity after routing. Current density was not looked at.
