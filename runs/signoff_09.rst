.. ==========================================================================
.. signoff_09.rst : make signoff from a clean checkout, the release run
.. ==========================================================================

##################################################
Run signoff-09: clean checkout of the release
##################################################

1. Run
======

Commit 48a931b was cloned afresh, with an empty build folder, and
``make signoff`` ran there once: synthesis, every layout stage from the
floorplan to GDS, the whole sign-off with ``--record``, and the own checks
on the final netlist and DEF. ``make views`` and ``make views-fault`` then
ran in the same checkout. The whole ``make signoff`` took 1,224 s on 8
threads for routing and 4 for the other stages. The final DEF is identical,
byte for byte, to that of run signoff-08, and the figures written to
runs/signoff.csv did not change. Run signoff-07 had done the same for commit
54b948a, before the Vt recovery kept 9 ps of hold.

2. Stages
=========

The table below gives the figures of the last layout stages, from the
flow's own timing at SS and FF on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
   * - global route
     - +20.1
     - 0.0
     - +10.0
     - 0
     -
   * - detailed route
     - +27.3
     - 0.0
     - +9.2
     -
     - 138, none off the notch edge
   * - after Vt recovery
     - +15.0
     - 0.0
     - +9.2
     -
     - 138, none off the notch edge

The reached stage is 17_gds. The routed block has 27,704 cells of
4,224.0 um2, 54.27% of the L-shaped core with taps and SRAMs, in a die of
216.27 x 144.18 um (31,182 um2).

3. Sign-off
===========

The command's summary lines, as it printed them:

::

    PASS  slack        36 of 36 items passed, 155 s
    PASS  lvs          7 of 7 items passed, 314 s
    PASS  routing      6 of 6 items passed, 397 s
    PASS  ir           2 of 2 items passed, 537 s
    PASS  drc          3 of 3 items passed, 614 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full summary and the main items are in runs/signoff/. The table below
gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - Figure
     - Value
   * - setup slack, func at SS
     - +21.0 ps
   * - hold slack at FF, func and shift
     - +9.1 ps
   * - static IR drop, VDD and VSS
     - 0.61% and 0.73%
   * - DRC and routing violations
     - 0 and 0
   * - power on the workload at TT
     - 78.8 mW
   * - die area
     - 31,182 um2 (at most 31,600)

4. Own checks and views
=======================

The floorplan check passed its 10 items on the final DEF (utilization
54.27%), scan shift passed 37 items through all 16 chains, the four-state
reset check 30 items, and the final netlist was proved equal to the RTL. The
Vt check (SLVT 3.52%, RVT 72.37% after recovery) and the clock check passed,
and both failed on their planted faults. The views were built and read back
(25 items in OpenROAD and 4 in KLayout passed), and the readback failed on
the broken SPEF of ``make views-fault``, as it must.
