.. ==========================================================================
.. signoff_12.rst : make signoff-all and make views-all, release 1.2
.. ==========================================================================

##################################################
Run signoff-12: clean checkout of release 1.2
##################################################

1. Run
======

Commit b27b9bc was cloned afresh, with an empty build folder, and ``make
signoff-all`` ran there once: for ``fhtx`` and then ``fhtx_1229``,
synthesis, every layout stage from the floorplan to GDS, the whole
sign-off with ``--record``, and the own checks on the final netlist and
DEF. ``make views-all`` then ran in the same checkout: each grade's views,
their readback and comparison with the routed block, the fault runs, the
drop-in check with its planted fault, and the integration notes' derates.
Routing ran on 8 threads and the other stages on 4 (the flow's settings).
The two commands took 70 minutes together, ``make signoff-all`` about 66
of them, with ``make ci`` running beside them for the first 15 minutes (22
steps passed in 896 s from another clean checkout of the same commit).

Before it, run grade-02 had taken ``fhtx_1229`` through the same ``make
signoff`` in the working tree at commit c6e4b45, and this run rebuilt its
synthesized netlist, routed DEF, final netlist and GDS byte for byte, with
the same figures.

2. fhtx against release 1.1
===========================

The 904 ps grade's synthesized netlist, placed and routed DEF, final
netlist, SPEF and GDS are identical, byte for byte, to those of run
signoff-11 (commit 3579330), and so are its views (GDS, LEF, the five
Liberty files, SPEF, SDC, netlist) and the comparison's summary. The
flow's files changed since then, so the stages ran again from synthesis,
and gave the same layout: the SDC takes the period from the level's design
file (904 ps, as before), the placement reads the clock pin's place from a
setting that is empty for this grade, the views' file names come from the
level, and the clock check's report gained the port paths. Sign-off's
figures written to runs/signoff.csv did not change.

3. fhtx_1229
============

The table below gives the flow's figures of the 1228.8 MHz grade after each
stage, setup at SS and hold at FF over both modes.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
     - Note
   * - placement
     - -26.6
     -
     - 27,577
     - 4,184.3
     - ideal clocks
   * - tree
     - -50.6
     - -29.1
     - 27,781
     - 4,239.1
     -
   * - repair
     - +20.3
     - +10.0
     - 28,435
     - 4,308.3
     -
   * - global route
     - +20.9
     - +10.0
     - 28,919
     - 4,350.6
     - overflow 0
   * - detailed route
     - +23.4
     - +9.4
     - 28,919
     - 4,350.6
     - 0 markers
   * - ECO
     - +23.4
     - +9.4
     - 28,919
     - 4,350.6
     - no cell added
   * - Vt recovery
     - +15.2
     - +10.1
     - 28,919
     - 4,350.6
     - 0 markers at the end

The ECO stage found every scene above its targets (0 ps setup, 8 ps hold)
and changed nothing.

4. Sign-off
===========

The command's summary lines and main items of each level are in
runs/signoff/ (``fhtx``, in place of signoff-11's, whose items are the same)
and runs/signoff/fhtx_1229/. The last lines were:

::

    SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fhtx_1229: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below gives the main figures of both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fhtx``
     - ``fhtx_1229``
   * - period
     - 904 ps
     - 813.8 ps
   * - setup slack, func at SS
     - +21.0 ps
     - +20.0 ps
   * - hold slack at FF, func and shift
     - +9.1 ps
     - +9.5 ps
   * - clock latency and skew at SS
     - 189.7 ps and 13.5 ps
     - 181.7 ps and 10.8 ps
   * - port registers from the mean arrival
     - 7.4 ps
     - 6.4 ps
   * - static IR drop, VDD and VSS
     - 0.61% and 0.73%
     - 0.75% and 0.88%
   * - DRC and routing violations
     - 0 and 0
     - 0 and 0
   * - power on the workload at TT
     - 78.8 mW
     - 88.1 mW
   * - die area
     - 31,182 um2
     - 31,182 um2
   * - coverage, lines and branches
     - 99.6% and 99.5%
     - 99.6% and 99.5%
   * - mutants killed, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - throughput and PRB latency
     - 132.86 per us, 31 cycles
     - 147.59 per us, 31 cycles

The power check ran the workload with ``clk`` at 0.814 ns for the faster
grade, the period that sign-off passed to the testbench.

5. Own checks
=============

On each grade the floorplan check passed its 10 items on the final DEF, scan
shift passed 37 items through all 16 chains, the four-state reset check 30
items, and the final netlist was proved equal to the RTL. The Vt check and
the clock check (6 items) passed, and both failed on their planted faults.
The table below gives the Vt mix by count and the cells' leakage at TT.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Database
     - SLVT
     - LVT
     - RVT
     - Cell leakage
   * - ``fhtx``, before recovery
     - 12.15%
     - 34.17%
     - 53.68%
     - 45.9 uW
   * - ``fhtx``, after recovery
     - 3.52%
     - 24.12%
     - 72.37%
     - 20.4 uW
   * - ``fhtx_1229``, before recovery
     - 19.27%
     - 34.02%
     - 46.70%
     - 67.3 uW
   * - ``fhtx_1229``, after recovery
     - 6.91%
     - 30.34%
     - 62.75%
     - 36.1 uW

The 1228.8 MHz grade fills 54.78% of the L-shaped core (54.27% for the
904 ps grade), which its floorplan check holds to at least 54%.

6. Views and drop-in
====================

Each grade's views were built and read back: 33 items in OpenROAD and 4 in
KLayout passed for each, and the readback failed on the broken SPEF, as it
must. Every timing view was compared with its routed block at SS and FF in
both modes: 1,888 figures a grade, none over its tolerance. The largest
difference was 2.0 ps against 8.3 ps for ``fhtx`` (``scan_en`` setup in
``shift`` at FF) and 0.6 ps against 5.9 ps for ``fhtx_1229`` (the same
figure). The comparison failed on the copies with two moved arcs, on those
two figures alone, in both grades. The 1228.8 MHz grade's readback,
comparison and fault run are in runs/views/fhtx_1229/, the drop-in check in
runs/views/dropin.txt and the derates in runs/views/derate.txt.

The drop-in check passed its 5 items on the two grades' abstracts (size and
239 pins) and routed layouts (die, 239 pins, 8 macros), and failed on a
copy of the faster grade's layout with ``lm_data[0]`` moved 0.144 um north,
on that pin alone:

::

    PASS lef_size       216.27 x 144.18 um against 216.27 x 144.18 um
    PASS lef_pins       239 and 239 pins, direction, layers and shapes equal
    PASS def_die        die polygons of 6 and 6 vertices equal
    PASS def_pins       239 and 239 pins, layers, places and orientations equal
    PASS def_macros     8 and 8 macros, masters, places and orientations equal
    check_dropin: 5 passed, 0 failed
    FAIL def_pins       239 and 239 pins, 1 differ: lm_data[0]
    check-dropin fails on the moved pin as it must

The derates of the integration notes (section 8) were run on both grades'
slow views:

::

    derate_views: fhtx_*/fhtx            matches 2: fhtx_1229_slow/fhtx fhtx_slow/fhtx
    derate_views: fhtx_slow/fhtx         matches 1: fhtx_slow/fhtx
    derate_views: fhtx_1229_slow/fhtx    matches 1: fhtx_1229_slow/fhtx
    derate_views: fhtx       underated  fh_data[0] clock to output 150.0 ps latest, 153.3 ps earliest
    derate_views: fhtx       derated    fh_data[0] clock to output 166.9 ps latest, 137.5 ps earliest
    derate_views: fhtx       commands matched 1 cell: fhtx_slow/fhtx
    derate_views: fhtx_1229  underated  fh_data[0] clock to output 157.2 ps latest, 157.4 ps earliest
    derate_views: fhtx_1229  derated    fh_data[0] clock to output 174.0 ps latest, 141.7 ps earliest
    derate_views: fhtx_1229  commands matched 1 cell: fhtx_1229_slow/fhtx

7. Not run
==========

No flat timing of a top was run, and the hold that such a top may lose is
taken from the notes. The layout picture in the README is the 904 ps
grade's; runs/final_units_1229.png shows the 1228.8 MHz grade's.
