.. ==========================================================================
.. signoff_13.rst : make signoff-all and make views-all, release 1.3
.. ==========================================================================

##################################################
Run signoff-13: clean checkout of release 1.3
##################################################

1. Run
======

Commit 91d8051 was cloned afresh, with an empty build folder, and ``make
signoff-all`` ran there once: for ``fhtx`` and then ``fhtx_1229``, the
measurement check against release 1.2, synthesis, every layout stage from
the floorplan to GDS, the whole sign-off with ``--record``, the power
breakdown, and the own checks on the final netlist and DEF. ``make
views-all`` then ran in the same checkout: each grade's views, their
readback and comparison with the routed block, the fault runs, the drop-in
check, the check of each grade's LEF and routed DEF against release 1.2's,
each with its planted fault, and the integration notes' derates. Routing
ran on 8 threads and the other stages on 4 (the flow's settings). The two
commands took 63 minutes together, ``make signoff-all`` 54 of them. ``make ci`` ran beside them for
the first 16 minutes from another clean checkout of the same commit: 28
steps passed in 935 s.

Both grades' figures equal those of run power-03, which built the same
commit in the working tree, so the layouts rebuild from the committed
files.

2. Results
==========

The table below gives sign-off's figures of both grades, with release
1.2's (run signoff-12) for the power.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fhtx``, 904 ps
     - ``fhtx_1229``, 813.8 ps
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS, hold at FF
     - +20.8 ps, +9.9 ps
     - +21.1 ps, +8.7 ps
   * - ``power_mw`` (goal, release 1.2)
     - 67.447 (70.878, 78.754)
     - 75.593 (79.265, 88.073)
   * - ``power_mw - macro_power_mw``
     - 12.865 (13.173, 13.867)
     - 15.032 (15.264, 16.068)
   * - ``macro_power_mw``
     - 54.582 (64.887)
     - 60.562 (72.005)
   * - ``bench_msps`` (goal), PRB latency
     - 132.86 (132.196), 31 cycles
     - 147.59 (146.853), 31 cycles
   * - workload
     - 26,003.56 ns
     - 23,414.71 ns
   * - IR drop, VDD and VSS
     - 0.71%, 0.60%
     - 0.55%, 0.75%
   * - SLVT, LVT, RVT after recovery
     - 3.89%, 22.95%, 73.15%
     - 7.20%, 29.70%, 63.10%
   * - the same before recovery
     - 12.06%, 30.92%, 57.03%
     - 19.83%, 32.31%, 47.85%
   * - cell leakage at TT, before and after
     - 44.2 and 22.1 uW
     - 66.4 and 36.2 uW
   * - cells, synthesized and routed
     - 24,574 and 27,498
     - 25,909 and 29,254
   * - utilization over the L
     - 54.23%
     - 54.92%
   * - coverage, mutants
     - 99.3% and 98.6%, 29/30 and 19/20
     - 99.3% and 98.6%, 29/30 and 19/20

Sign-off's power lines were::

    fhtx       total       67.45 mW on the run test=workload, mode func, corner TT
               period/clk  the workload test=workload runs clk at 0.904 ns, and the mode func signs it off at 0.904 ns
    fhtx_1229  total       75.59 mW on the run test=workload, mode func, corner TT
               period/clk  the workload test=workload runs clk at 0.814 ns, and the mode func signs it off at 0.8138 ns

and its goals at 813.8 ps::

    power_mw | pass | 75.593 (at most 79.265)
    cell_power_mw | pass | 15.032 (at most 15.264)
    bench_msps | pass | 147.59 (at least 146.85)

3. Own checks
=============

Every own check passed on both grades: the measurement against release
1.2 (36 items each), the floorplan (10), the Vt mix and the clock arrival
with their planted faults, scan shift through all 16 chains (37), the
four-state reset (30) and equivalence of the routed netlist (proved).
Each grade's views read back (33 and 4 items), and each timing view
matched the routed block in all 1,888 figures, the largest difference
being 0.49 ps (``fhtx``) and 0.50 ps (``fhtx_1229``) against a tolerance
of 11.0 ps at that figure. The drop-in check found the two grades'
abstracts and routed layouts equal (5 items), and each grade's LEF and
routed DEF equal to release 1.2's (5 items each). The comparison, the
readback, the drop-in check and the release layout check each failed on
their planted faults.

4. Not covered
==============

The SRAMs' power rests on their typical views' energy per clock edge. No
top-level flat timing was run. The ``record`` check had no earlier figure
of ``cell_power_mw`` in runs/signoff.csv, which this run's ``--record``
wrote.
