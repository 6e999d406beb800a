.. ==========================================================================
.. route_03.rst : Vt recovery judged one cell at a time
.. ==========================================================================

#########################################
Run route-03: Vt recovery by slack
#########################################

1. Cause
========

The recovery of run route-02 ranked the SLVT and LVT cells by slack and
searched by halves for the longest head of that list that could be swapped
to the next higher Vt. A head that reached into one long path failed as a
whole, so the search stopped early: 1,505 swaps, and SLVT still at 11.36%
of the cells with 31.2 uW of the 42.0 uW of cell leakage at TT.
``repair_timing -recover_power`` was tried on the routed database first and
changed no cell, with or without ``-sequence vt_swap``.

2. Fix
======

Each candidate is now swapped on its own and timed at once on its own
pins. The worst setup slack over its outputs covers every path through it,
and a register's inputs also give its hold slack, since a register of
another Vt has another hold time. A swap that takes either under its floor
is taken back. The local floor is 5 ps above the stage's 15 ps, for what a
swap does to the other loads of its driver. A last pass restores the
swapped cells on any path that still ends under 15 ps.

The table below compares the two methods on the same routed database
(stage 14_eco of run route-02). Leakage is at TT, 0.70 V, 25 C.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16

   * - Figure
     - before
     - by halves
     - by cell
   * - SLVT cells
     - 14.56%
     - 11.36%
     - 3.70%
   * - RVT cells
     - 50.30%
     - 52.53%
     - 69.32%
   * - cell leakage
     - 49.18 uW
     - 41.99 uW
     - 22.34 uW
   * - setup WNS, SS
     - 35.4 ps
     - 15.7 ps
     - 15.4 ps
   * - hold WNS, FF
     - 7.6 ps
     - 7.6 ps
     - 6.5 ps
   * - stage time
     - 
     - 207 s
     - 475 s

The per-cell method swapped 3,060 of 4,006 SLVT candidates and 5,280 of
10,399 LVT candidates, and restored 66 cells on paths under the floor:

::

    vt_recover: SL to L, 3060 of 4006 candidates swapped
    vt_recover: L to R, 5280 of 10399 candidates swapped
    vt_recover: 66 cells restored on paths under the floor

The SRAMs leak 1,031.2 uW at TT by their typical view, which no swap
changes.

3. Not checked
==============

The leakage is Liberty's at TT for the cells as placed, and the SRAMs'
figure rests on their typical-only model, so it is an estimate. Sign-off
on this database is recorded in run route-04.
