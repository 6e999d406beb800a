.. ==========================================================================
.. signoff_01.rst : first whole sign-off run of the routed block
.. ==========================================================================

######################################
Run signoff-01: the whole sign-off
######################################

1. Run
======

The whole sign-off ran on the layout built by the stages of commit c2a7f8d
(``LANES`` = 5, the same figures as run route-04), whose SDC differs from the
later one only by the guard around the input driver for the timing views.
It ran with ``--record``,
in both modes and at SS, TT and FF. It took 14 minutes. The command's
summary and the main items are kept in ``runs/signoff/summary.txt`` and
``runs/signoff/items.txt``, and its figures in ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 230 s
    PASS  ir           2 of 2 items passed, 730 s
    PASS  drc          3 of 3 items passed, 820 s
    SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Figures
==========

The table below gives the main figures of the run.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Value
   * - setup slack, func at SS
     - +18.5 ps
   * - hold slack, func at FF
     - +4.7 ps
   * - setup and hold slack, shift
     - +4,913 ps and +4.7 ps
   * - clock latency and skew at SS
     - 190 ps and 14 ps
   * - port registers from the mean arrival
     - at most 8.3 ps
   * - clock slew at TT
     - 27.3 ps (limit 60)
   * - static IR drop, VDD and VSS
     - 0.62% and 0.73% (limit 3%)
   * - power on the workload at TT
     - 79.4 mW, of which 64.9 mW in the SRAMs
   * - placed cells, synthesized cells
     - 27,685 and 24,816
   * - router violations, DRC violations
     - 0 and 0
   * - coverage, lines and branches
     - 99.6% and 99.5%
   * - mutants caught, all and control
     - 96.7% and 95.0%

3. Own checks
=============

The project's own checks ran on the same final netlist and DEF. The table
below gives their results.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - scan shift through all 16 chains
     - 37 passed, 0 failed
   * - four-state reset, RTL and final netlist
     - 30 passed, 0 failed
   * - equivalence of the final netlist to the RTL
     - proved, with ``scan_en`` held at 0
   * - Vt mix after recovery
     - SLVT 3.70%, RVT 69.32% of 27,685 cells: passed
   * - clock arrival at SRAM pins and port registers
     - 4 passed, 0 failed
   * - floorplan of the final DEF
     - 9 passed; utilization 45.95% over the L against 54%, pending

4. Not checked
==============

The SRAMs have typical timing views only, so every figure that touches
them is an estimate. IR drop is fed over the block's M9 supply pins, as the
level above feeds them; the bumps of the chip were not modelled. Antenna
rules do not exist for ASAP7. The sign-off command read the 58,991 DRC
markers of the 15 rules that stock blocks break too as not judged, and ran
the deck on 77 of the die's 384 windows.
