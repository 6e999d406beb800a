.. ==========================================================================
.. seeds_02.rst : release 1.6 over three placement seeds in each grade
.. ==========================================================================

###################################################
Run seeds-02: release 1.6 over three seeds
###################################################

1. Run
======

Release 1.6 must stay within 54.00% of the L whichever of run seeds-01's
three placement seeds the placer draws. Each grade was built from
synthesis through Vt recovery and the final netlist with ``PLACE_SEED``
at 1, 2 and 3, six builds, each in a fresh clone with an empty build
folder, up to six at a time, with routing on 8 threads and the other
stages on 4. Seed 1 is the placer's own, which the released build keeps.

Seed 1 ran in a clone of commit bde3eaf through ``make signoff``, seeds 2
and 3 in clones of the same commit through ``make route area-table``
and ``signoff run --only power,slack``. The release commit, 6733db4,
changes only the floorplan check's growth allowance after it, which no
stage of the layout reads, and run signoff-18 built the same seed 1
layouts again. The area tables of seeds 2 and 3 are in ``runs/area/``
(``seeds_02_*``), and seed 1's are the release's (``release_1_6_*``).

2. Results
==========

The table below gives every build: the floorplan check's utilization
over the L (from the area table), the standard cells' power
(``power_mw - macro_power_mw``) and the clock network on the workload at
TT, setup at SS and hold at FF from sign-off, the tree's cells and the
growth after placement. Run seeds-01's figures for release 1.5's tree
(commit 918a045) stand beside them.

.. list-table::
   :header-rows: 1
   :widths: 12 6 12 16 14 14 10 10 16

   * - Grade
     - Seed
     - Utilization
     - Standard cells, mW (seeds-01)
     - Clock network, mW (seeds-01)
     - Setup, hold, ps (seeds-01)
     - Tree cells
     - Growth, um2
     - Spares, um2
   * - ``fhtx``
     - 1
     - 53.12%
     - 11.105 (12.896)
     - 1.501 (1.601)
     - +24.3, +11.3 (+20.6, +9.2)
     - 265
     - 129.8
     - 90.9
   * - ``fhtx``
     - 2
     - 52.93%
     - 10.943 (12.814)
     - 1.562 (1.516)
     - +19.2, +10.5 (+22.7, +10.1)
     - 299
     - 86.9
     - 88.5
   * - ``fhtx``
     - 3
     - 53.12%
     - 11.162 (12.794)
     - 1.604 (1.506)
     - +24.0, +11.4 (+21.9, +10.0)
     - 289
     - 133.3
     - 88.5
   * - ``fhtx_1229``
     - 1
     - 53.52%
     - 12.717 (14.685)
     - 1.814 (1.830)
     - +22.0, +10.2 (+19.9, +8.9)
     - 298
     - 108.0
     - 95.6
   * - ``fhtx_1229``
     - 2
     - 53.56%
     - 12.808 (15.016)
     - 1.775 (1.994)
     - +23.7, +11.2 (+18.7, +9.9)
     - 283
     - 125.1
     - 93.3
   * - ``fhtx_1229``
     - 3
     - 53.64%
     - 12.831 (14.558)
     - 1.683 (1.715)
     - +23.8, +9.9 (+20.3, +8.6)
     - 265
     - 120.5
     - 95.6

Every build is within 54.00% of the L, the highest at 53.64%, which
leaves 89 um2. The spread over seeds was 0.19 points at 904 ps and 0.12
points at 813.8 ps. Every build keeps 15 ps of setup and 9 ps of hold,
the lowest being +19.2 ps and +9.9 ps, and every standard cells' figure
is within release 1.5's goals of 12.98 and 15.07 mW, by 1.82 mW and
2.24 mW at the least. The clock network stays within the targets of
1.647 and 1.969 mW in every build.

The floorplan check's growth allowance after placement is the largest
growth over the seeds, rounded up: 135 um2 at 904 ps and 130 um2 at
813.8 ps (commit 6733db4).

The spare stage places a grid group only in a tile with 20 logic cells
within reach of its centre, so the groups follow the placement: 38, 37
and 37 groups at 904 ps and 40, 39 and 40 at 813.8 ps, against 40 in
release 1.5. ``make check-spares-final`` held every logic cell of every
build within 16 um of a spare of each kind, at most 15.2 um away.

3. Not covered
==============

Seeds 2 and 3 ran no DRC, LVS or views, and of the own checks only the
spare check. Sign-off judged them on power and slack only.
