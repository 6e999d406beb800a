.. ==========================================================================
.. signoff_05.rst : whole sign-off of the first layout at the 54% outline
.. ==========================================================================

##################################################
Run signoff-05: first layout at the 54% outline
##################################################

1. Run
======

The layout of runs place-54 (534 rows, 9.05 um channels, framer pins on M6
between y = 85.4 and 141.2 um) was routed with the ECO stage's hold target at
8 ps, recovered to higher Vt, and signed off with ``make signoff``
(``--record``) at commit 8f544f8's flow. The command passed every check:

::

    PASS  slack        36 of 36 items passed, 209 s
    PASS  ir           2 of 2 items passed, 664 s
    PASS  drc          3 of 3 items passed, 815 s
    PASS  goals        3 of 3 items passed, 0 s
            die_area_um2: 31182 (at most 31600)
    SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed on the final netlist and DEF, the floorplan check with
54.25% of the L-shaped core. ``make signoff`` still stopped at the end,
because the pending list kept its utilization row, which no longer fails.
The row was removed.

2. Figures
==========

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - Figure
     - signoff-05
   * - setup slack, func at SS
     - +19.3 ps, inside the DFT
   * - hold slack, func and shift at FF
     - +8.8 ps, ``u_lane_sum`` ``y_q`` to ``y_i`` scan input
   * - static IR drop, VDD and VSS
     - 0.59% and 0.73%
   * - die area (bounding box)
     - 31,182 um2
   * - cells, their area
     - 27,742, 4,219.6 um2
   * - utilization over the L, routed
     - 54.25%
   * - SLVT, LVT, RVT before and after recovery
     - 11.3, 32.8, 55.9% and 3.7, 23.3, 73.0%
   * - cell leakage at TT, before and after recovery
     - 41.9 and 20.4 uW

A floorplan review of this layout then found that the framer port buffers
stood in the east channel, about 40 um from the output register, and that
the channel width did not follow the outline. Run signoff-06 follows from
those fixes.
