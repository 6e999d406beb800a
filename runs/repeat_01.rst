.. ==========================================================================
.. repeat_01.rst : builds of one commit repeated, the tree builder alone
.. ==========================================================================

##############################################
Run repeat-01: do the flow's stages repeat?
##############################################

1. Question
===========

In run tree-01 the tree builder once built 309 buffers and 1.77 mW from
the same database and settings that later gave the table's row twice.
Its database was not kept, and the cause was not found. This run asks
whether the thread count or an input made the difference, and whether
every stage repeats at its pinned thread count.

2. Run
======

Four comparisons were made on this machine:

1. The tree stage of the 813.8 ps grade, three times from release 1.5's
   sources (a clone of commit 81dbfe7) in separate build folders, twice
   with the flow's 4 threads and once with 8. The instance lists of the
   three ``9_cts`` databases (``flow/area_dump.tcl``) were compared with
   each other and with run signoff-17's.
2. Synthesis of the 813.8 ps grade at the highest effort without the xp
   cells, three times in three clones (builds a, b and c of run
   area-02), compared by the instance lists of their ``1_floorplan``
   databases.
3. A rebuild of run signoff-16's commit (c231e7e) at 813.8 ps through Vt
   recovery, compared with signoff-16's records.
4. Release 1.6's layouts, built three times from synthesis to the final
   netlist in three clones (builds g of run area-02, seed 1 of run
   seeds-02 and run signoff-18), compared by their area tables and final
   DEF files.

3. Results
==========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Comparison
     - Outcome
   * - Tree stage at 4, 4 and 8 threads
     - equal instance lists (287 tree cells), worst setup -32.5 ps in
       each, and equal to run signoff-17's tree
   * - Synthesis, three builds
     - equal instance lists (25,253 cells)
   * - signoff-16 rebuilt
     - 4,392.9 um2 of standard cells and 31.33% SLVT before recovery,
       signoff-16's figures
   * - Release 1.6, three builds
     - equal area tables and stage instance lists in all three, and
       final DEF and netlist byte for byte equal between seed 1 of run
       seeds-02 and run signoff-18, in both grades

The tree builder gave the same tree at 4 and 8 threads, so the thread
count does not explain tree-01's first build. The flow pins every stage's
thread count, and each stage repeated in every comparison above, so
that build must have started from another input, most likely another
placement database of the runs that tree-01 compared. Which input it was
cannot be found now, because that database was not kept.

4. Not covered
==============

The instance lists compare names and masters, not places. The final DEF
files compare places and wires as well. Builds at other thread counts
than the flow's were tried for the tree stage only.
