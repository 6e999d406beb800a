.. ==========================================================================
.. seeds_01.rst : spread of the layout over placement seeds
.. ==========================================================================

#####################################################
Run seeds-01: builds of one design over three seeds
#####################################################

1. Run
======

Each build below took one grade from the floorplan through the ECO stage,
Vt recovery and the final netlist, with the placer's seed set by
``PLACE_SEED`` and everything else from one commit. Seed 1 is the
placer's own, which the flow's builds keep. Sign-off's power and slack
checks (``signoff run --only power,slack``) measured every build, and the
tree report read its final netlist. The builds ran four at a time beside
other work, with routing on 8 threads and the other stages on 4.

The trees compared are release 1.4's (the builder's own leaves, commit
161eb93, which is release 1.4 with the seed hook) and release 1.5's
(commit 918a045). Release 1.4's seed 1 is run signoff-15 itself. Release
1.5's seed 1 is the layout of the second checkout of run signoff-16
(commit 42558c0, whose layout files are those of 918a045). The released
commit, c231e7e, raised the ECO stage's hold target after these builds,
which changes each build from the ECO stage on but not its placement or
tree. Seed 3 at 813.8 ps stopped in Vt recovery at 918a045, and was
finished with the recovery stage of c231e7e.

Two earlier versions of release 1.5's tree were built on the way and
are given too: J60's leaves with release 1.4's trunk (commit 1997cda) and
the final tree before the fixes to the ``scan_en`` port and Vt recovery
(commit da135b4).

2. Results
==========

The table below gives every build: sign-off's standard-cell power
(``power_mw - macro_power_mw``) and clock network on the workload at TT,
setup at SS and hold at FF, and from the tree report on the final
netlist the tree's buffers, the x12 and x16 buffers at leaves and in the
trunk, and the skew over the register clock pins at SS.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 12 14 12 24

   * - Tree, grade
     - Seed
     - Standard cells (mW)
     - Clock network (mW)
     - Setup, hold (ps)
     - Tree buffers
     - x12 and x16 at leaves, in trunk; skew SS (ps)
   * - release 1.4, fhtx
     - 1
     - 13.162
     - 1.905
     - +21.1, +9.4
     - 249
     - 97, 41; 15.1
   * - release 1.4, fhtx
     - 2
     - 13.040
     - 1.762
     - +20.8, +9.1
     - 228
     - 82, 31; 18.9
   * - release 1.4, fhtx
     - 3
     - 13.076
     - 1.778
     - +18.7, +9.8
     - 301
     - 16, 32; 12.0
   * - release 1.4, fhtx_1229
     - 1
     - 15.159
     - 2.198
     - +19.6, +9.7
     - 271
     - 107, 44; 13.1
   * - release 1.4, fhtx_1229
     - 2
     - 15.005
     - 2.119
     - +21.4, +10.1
     - 271
     - 83, 34; 17.4
   * - release 1.4, fhtx_1229
     - 3
     - 15.052
     - 2.128
     - +21.5, +10.2
     - 255
     - 99, 41; 15.4
   * - release 1.5, fhtx
     - 1
     - 12.896
     - 1.601
     - +20.6, +9.2
     - 313
     - 2, 21; 26.6
   * - release 1.5, fhtx
     - 2
     - 12.814
     - 1.516
     - +22.7, +10.1
     - 285
     - 4, 21; 31.3
   * - release 1.5, fhtx
     - 3
     - 12.794
     - 1.506
     - +21.9, +10.0
     - 266
     - 0, 14; 26.3
   * - release 1.5, fhtx_1229
     - 1
     - 14.685
     - 1.830
     - +19.9, +8.9
     - 293
     - 1, 18; 18.7
   * - release 1.5, fhtx_1229
     - 2
     - 15.016
     - 1.994
     - +18.7, +9.9
     - 407
     - 0, 26; 19.5
   * - release 1.5, fhtx_1229
     - 3
     - 14.558
     - 1.715
     - +20.3, +8.6
     - 277
     - 0, 14; 33.3
   * - J60 leaves, fhtx
     - 1
     - 13.030
     - 1.751
     - +20.0, +10.3
     - 307
     - 0, 25; 18.5
   * - J60 leaves, fhtx
     - 2
     - 13.033
     - 1.620
     - +20.3, +9.5
     - 295
     - 2, 37; 25.9
   * - J60 leaves, fhtx_1229
     - 2
     - 14.713
     - 1.847
     - +18.9, +9.9
     - 278
     - 0, 33; 24.6
   * - before the fixes, fhtx
     - 1
     - 12.947
     - 1.650
     - +21.2, +10.2
     - 318
     - 1, 21; 18.1
   * - before the fixes, fhtx
     - 2
     - stopped in Vt recovery
     -
     -
     -
     -
   * - before the fixes, fhtx
     - 3
     - 12.794
     - 1.506
     - +21.9, +10.0
     - 266
     - 0, 14; 26.3
   * - before the fixes, fhtx_1229
     - 1
     - 14.869
     - 2.021
     - +19.0, +9.9
     - 401
     - 0, 27; 14.6

3. Spread
=========

The table below gives each tree's range over the three seeds against
the goals and the clock network's target.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Range over seeds 1 to 3
     - Release 1.4, fhtx
     - Release 1.5, fhtx
     - Release 1.4, fhtx_1229
     - Release 1.5, fhtx_1229
   * - standard cells (mW)
     - 13.040 to 13.162
     - 12.794 to 12.896
     - 15.005 to 15.159
     - 14.558 to 15.016
   * - goal of release 1.5 (mW)
     - at most 12.98
     - at most 12.98
     - at most 15.07
     - at most 15.07
   * - clock network (mW)
     - 1.762 to 1.905
     - 1.506 to 1.601
     - 2.119 to 2.198
     - 1.715 to 1.994
   * - target (mW)
     - at most 1.647
     - at most 1.647
     - at most 1.969
     - at most 1.969

At 904 ps release 1.5's tree took the clock network down by 0.27 mW on
the mean of the seeds (1.541 against 1.815 mW) and the standard cells by
0.26 mW (12.835 against 13.093 mW). Every seed met the new goal and the
target there, and no seed of release 1.4's tree met the goal. The seeds
of the new tree spread by 0.10 mW, against 0.12 mW for release 1.4's.

At 813.8 ps the new tree's seeds spread widely, by 0.46 mW in the
standard cells and 0.28 mW in the clock network. Every seed met the goal,
seed 2 by 0.054 mW, and seed 2 missed the clock network's target at
1.994 mW. Its tree held 407 buffers in 5 to 7 levels, with 361 leaf
drivers of 11.4 sinks on average, where seeds 1 and 3 held 293 and 277
buffers in at most 6 levels. Why the builder cut that placement's
clusters smaller was not found.
Release 1.4's tree missed the goal on seed 1 (15.159 mW), its own
released build.

Hold at FF read under the goal of 9 ps on seeds 1 and 3 at 813.8 ps
(+8.9 and +8.6 ps), where the flow had repaired to 11 ps. The released
commit repairs hold to 12.5 ps, after these builds. Of the versions built
on the way, J60's leaves under release 1.4's trunk missed the goal at
904 ps in both builds with the channel spares, and one build before the
fixes stopped in Vt recovery on a port's reference clock path (run
tree-01).
