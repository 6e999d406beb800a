.. ==========================================================================
.. signoff_11.rst : make signoff and make views from a clean checkout, 1.1
.. ==========================================================================

##################################################
Run signoff-11: clean checkout of release 1.1
##################################################

1. Run
======

Commit 3579330 was cloned afresh, with an empty build folder, and
``make signoff`` ran there once: synthesis, every layout stage from the
floorplan to GDS, the whole sign-off with ``--record``, and the own checks
on the final netlist and DEF. ``make views`` and ``make views-fault`` then
ran in the same checkout. ``make signoff`` took 1,752 s on 8 threads for
routing and 4 for the other stages (the flow's settings); ``make views``
took 180 s, the fault check on moved arcs included. ``make ci`` passed
its 14 steps from another clean checkout of the same commit in 574 s. Commit 3579330 changes
the comparison of the views, the final stage's check of router markers and
the CI steps after run signoff-10 (commit 4976dad), whose record stays in
runs/signoff_10.rst.

The routed DEF, the final netlist and the GDS are identical, byte for byte,
to those of runs signoff-09 (release 1.0, commit 48a931b) and signoff-10,
and the figures written to runs/signoff.csv did not change. The pin stage's
M6 obstruction in front of the framer pins is not part of the DEF, which
carries the die's polygon alone.

2. Stages
=========

The table below gives the figures of the last layout stages, from the
flow's own timing at SS and FF on extracted wires, against run signoff-09.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Markers, signoff-09
     - Markers, signoff-11
   * - global route
     - +20.1
     - +10.0
     -
     -
   * - detailed route
     - +27.3
     - +9.2
     - 138, filtered
     - 0
   * - after Vt recovery
     - +15.0
     - +9.2
     - 138, filtered
     - 0

TNS and overflow are 0 in both runs. The routed block has 27,704 cells of
4,224.0 um2, 54.27% of the L-shaped core with taps and SRAMs, in a die of
216.27 x 144.18 um (31,182 um2).

3. Sign-off
===========

The command's summary lines, as it printed them:

::

    PASS  slack        36 of 36 items passed, 247 s
    PASS  lvs          7 of 7 items passed, 476 s
    PASS  routing      6 of 6 items passed, 699 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  drc          3 of 3 items passed, 889 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full summary and the main items are in runs/signoff/. The table below
gives the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-09 (1.0)
     - signoff-11 (1.1)
   * - setup slack, func at SS
     - +21.0 ps
     - +21.0 ps
   * - hold slack at FF, func and shift
     - +9.1 ps
     - +9.1 ps
   * - static IR drop, VDD and VSS
     - 0.61% and 0.73%
     - 0.61% and 0.73%
   * - DRC and routing violations
     - 0 and 0
     - 0 and 0
   * - router markers
     - 138, filtered out
     - 0
   * - power on the workload at TT
     - 78.8 mW
     - 78.8 mW
   * - die area
     - 31,182 um2
     - 31,182 um2
   * - SLVT, LVT and RVT after recovery
     - 3.52%, 24.12%, 72.37%
     - 3.52%, 24.12%, 72.37%
   * - cell leakage at TT, after recovery
     - 20.4 uW
     - 20.4 uW

4. Own checks
=============

The floorplan check passed its 10 items on the final DEF (utilization
54.27%, the notch empty), scan shift passed 37 items through all 16 chains,
the four-state reset check 30 items, and the final netlist was proved equal
to the RTL. The Vt check and the clock check (6 items) passed, and both
failed on their planted faults, with the same counts as in run signoff-09.

5. Views
========

The views were built and read back: 33 items in OpenROAD (25 in run
signoff-09, the new ones for the two ``shift`` views) and 4 in KLayout
passed, ``gds_notch`` among them (runs/views/readback.txt). The readback
failed on the broken SPEF of ``make views-fault``, as it must, and the unit
tests of the comparison passed (9 cases).

Every timing view was compared with the routed block at SS and FF in both
modes (runs/views/compare.txt): 1,888 figures, none over its tolerance,
with tolerances of 2.0 to 23.8 ps. The table below gives the largest
difference of each port group over the four comparisons, view less block,
with the tolerance at that figure. The differences are those of run
signoff-10; two tolerances at FF grew, as hold is now read at the earliest
slews and across the cells of both points.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Ports
     - Where
     - Difference (ps)
     - Tolerance (ps)
   * - ``lm_*``
     - ``lm_sym`` setup, SS, ``shift`` (+0.402 in ``func``)
     - +0.403
     - 12.070
   * - ``fh_*``
     - ``fh_data[18]`` latest clock-to-output, SS, both modes
     - +0.453
     - 5.100
   * - ``rst_n``
     - hold, FF, both modes
     - +0.105
     - 4.870 (3.600 in run signoff-10)
   * - ``scan_*``
     - ``scan_out[3]`` latest clock-to-output, SS, both modes
     - +0.535
     - 11.000
   * - ``scan_en``
     - setup, ``shift`` at FF (held at 0 in ``func``, timed on neither
       side)
     - +2.020
     - 8.270

On the copy of the fast ``func`` view with the hold arc at ``lm_data[0]``
moved by +20 ps and the earliest clock-to-output arc at ``fh_data[0]`` by
-20 ps, the comparison failed over tolerance on those two figures and no
other: +20.025 ps against 4.910 ps and -18.900 ps against 4.507 ps
(runs/views/compare_fault.txt).
