.. ==========================================================================
.. area_01.rst : standard-cell area of release 1.5 by stage and kind
.. ==========================================================================

##########################################################
Run area-01: where release 1.5's standard-cell area goes
##########################################################

1. Run
======

``make area-table`` (``flow/area_dump.tcl`` and ``scripts/area_table.py``
of commit 473e4f7) read every stage database of run signoff-17's build of
both grades, a clean clone of release 1.5 (commit 81dbfe7) whose build
folder was kept. The same script read a rebuild of run signoff-16's
commit, c231e7e, at 813.8 ps through Vt recovery, made in a fresh clone
with an empty build folder and the flow's threads (4, and 8 for routing).
That rebuild gave signoff-16's figures to the last digit: 4,392.9 um2 of
standard cells and 31.33% SLVT before recovery.

The three tables are committed as written by the script in
``runs/area/`` (``release_1_5_fhtx.txt``, ``release_1_5_fhtx_1229.txt``
and ``signoff_16_fhtx_1229.txt``). Each gives the area and count after
every stage by kind, the utilization over the L as the floorplan check
counts it, the Vt mix, and per stage the cells added, removed and resized.

2. Area by kind
===============

The table below sums release 1.5's routed standard cells by the stage
that added them (um2). A kind's area includes the resizing that later
stages did to its cells.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Kind
     - ``fhtx``, 904 ps
     - ``fhtx_1229``, 813.8 ps
   * - Synthesized netlist
     - 3,664.0
     - 3,746.0
   * - Scan swap, 4,026 flops to ``SDFHx1``
     - +293.5
     - +293.5
   * - Resizing of synthesized cells in the layout
     - -21.9
     - -3.0
   * - Port buffers
     - 16.3
     - 16.3
   * - Timing-driven placement and the placement stage
     - 93.2
     - 110.6
   * - Clock tree
     - 41.4
     - 40.9
   * - Repair after the tree and on global routes
     - 76.8
     - 86.6
   * - Hold cells
     - 46.4
     - 50.5
   * - Spares
     - 95.6
     - 95.6
   * - Standard cells, routed
     - 4,305.3
     - 4,437.1
   * - Utilization over the L
     - 54.59%
     - 55.13%
   * - Growth after placement
     - 116.0
     - 159.4

The synthesized netlist with its scan flops holds 91% of the routed
standard cells in both grades. With the taps and macros it alone fills
53.19% and 53.52% of the L before placement. At 813.8 ps the spares and
the tree then add 0.55 points, so no change after synthesis could bring
that grade to 54.00% (4,158 um2 of standard cells). Synthesis is the
lever that the table names first. Placement's buffers, repair and hold
cells come next, with 216 and 248 um2 together.

3. The SLVT share before recovery at 813.8 ps
=============================================

The table below compares signoff-16's rebuild with signoff-17 at
813.8 ps. Both builds are equal through placement (4,277.6 um2). The
chain change of commit 42a2965 moved the detailed placement, and the tree
came out with 293 and 287 buffers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - signoff-16: SLVT, um2
     - signoff-17: SLVT, um2
     - signoff-17's repair line
   * - 9_cts
     - 19.00%, 4,331.8
     - 19.02%, 4,329.1
     -
   * - 10_repair
     - 23.46%, 4,390.7
     - 22.45%, 4,378.1
     - 1,143 up, 609 down, 9,862 Vt
   * - 11_groute
     - 31.52%, 4,383.1
     - 45.23%, 4,427.0
     - 1,644 up, 117 down, 6,432 Vt
   * - 14_eco
     - 31.33%, 4,392.9
     - 44.94%, 4,437.1
     -
   * - 15_vt_recover
     - 7.68%, 4,392.9
     - 5.87%, 4,437.1
     -

The global-route stage took the share from 22.45% to 45.23%, and it also
upsized. Its repair on global routes began with setup at +22.2 ps, above
the 10 ps margin, and hold at -9.0 ps. Before detailed routing the router
sizes every cell together for slack and area, whatever ends fail, and
that step resized 8,193 cells (1,644 up, 117 down and 6,432 to another
Vt). Over the whole stage the table counts 1,651 cells moved to a larger
footprint (275.0 to 318.1 um2), 145 to a smaller one and 6,434 to
another Vt of the same size, for +48.9 um2. In signoff-16 the same stage
began at +8.7 ps and ended 7.6 um2 smaller, with 272 cells up and 669
down. Vt recovery put the Vt back in both builds but kept the sizes.

4. Hold cells on scan links
===========================

Of the 724 hold cells in signoff-17's netlist at 904 ps, 501 drive a scan
input. A link joins two flops of a chain, and the chains are stitched by
place before the tree exists. Links between flops on different leaves of
the tree had a hold cell 437 times in 2,065, links within one leaf 50
times in 1,895.

5. Levers that the table names
==============================

In order of area: the synthesized logic (effort and the cells that
synthesis may take), placement's buffers, repair's sizing on global
routes and its setup margin, and the hold cells on scan links. The tree
(41 um2) stays as section 12 of the architecture plan draws it, and the
spares and taps stay as they are. Run area-02 tries each.
