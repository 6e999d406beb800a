.. ==========================================================================
.. edge_01.rst : a configuration beat at the first reset edge
.. ==========================================================================

##########################################################
Run edge-01: a configuration beat at the first reset edge
##########################################################

1. Fault
========

The interface specification (sections 5 and 6) drops a beat transferred
at the first edge that samples ``rst_n`` low, and the weight banks keep
their contents through a reset. A configuration beat taken at that edge
was written all the same. The input unit loads ``in_write`` at the edge,
because its registered reset is still low before it, and the write enable
``in_write && cfg_group < 69`` had no reset term. In the next cycle the
weight fetch raised the inactive bank's chip enable, write enable and
clock enable, and the word was written at the edge after. An RE at the
same edge was dropped, because everything it changes is a reset register.

The testbench lowered ``lm_valid`` with ``rst_n``, so no run offered a
beat at that edge. The locked testbench now has an EDGE event (code 4)
for it, and the case ``edge`` uses it five times, each followed by a reset
of 2 to 4 cycles and four one-PRB slots without configuration, the first
discarded and the others reading bank A, B and A.

.. list-table::
   :header-rows: 1
   :widths: 6 44 16 14 20

   * - EDGE
     - Beat at the edge
     - Bank active
     - Antenna
     - Reset
   * - 1
     - configuration for group 0, after a drain
     - A
     - 6
     - 3 cycles
   * - 2
     - configuration for group 0, after a drain
     - B
     - 1
     - 2 cycles
   * - 3
     - ``lm_slot`` RE, after a drain
     - A
     - none
     - 4 cycles
   * - 4
     - ``lm_sym`` RE with one PRB of output in flight
     - B
     - none
     - 2 cycles
   * - 5
     - plain RE at index 11, which cuts its PRB
     - B
     - none
     - 3 cycles

2. Results
==========

On the released RTL (commit 34f93ae with the new testbench) all three runs
of the case failed at the slot that reads bank B after EDGE 1, which is
the bank that was inactive at the edge, and the testbench stopped after
eight mismatches::

    ERROR cycle 1711: beat mismatch in segment 1, beat 16 (PRB 1 beat 0)
          expected data 1cf76e3f31f7e476 last 0 sym 1 slot 1
          seen     data 00d270d690ad963a last 0 sym 1 slot 1

The seen beats equal those of a model that writes the dropped word, bit
for bit. A scratch copy of the case without EDGE 1 failed at the slot
that reads bank A after EDGE 2 (cycle 2723). The twelve runs of the
design file passed with the new testbench on the released RTL.

The write enable now waits for the input unit to leave reset (commit
915a702). With it, ``make verify`` on commit 3837813 (four lanes) passed
every run::

    summary: test edge, 6317 cycles, 326 REs and 1658 configuration beats accepted, 304 beats checked in 6 segments
    summary: 5 beats taken at the first edge of a reset
    BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Released RTL
     - Mended RTL
   * - ``+test=edge``
     - fails, cycle 1711
     - passes, 6,317 cycles
   * - ``+test=edge +seed=5``
     - fails, cycle 2428
     - passes, 6,130 cycles
   * - ``+test=edge +hold=300``
     - fails, cycle 1711
     - passes, 4,933 cycles

3. Runs in the design file
==========================

Sign-off's design check takes at most twelve bench runs, and the case's
three runs made fifteen (``bench/runs: 15 runs (at most 12)``). The seed
variants ``+test=stalls +seed=2``, ``+test=reset +seed=3`` and
``+test=extremes +seed=4``, whose plain runs stay, moved to a second bench
of the same top in each level's sign-off configuration. That bench counts
for coverage and mutants, in which every run must pass, but not for the
netlist simulations or at a release. ``make verify`` then gave design 14
of 14, bench 15 of 15, coverage 100% of lines and branches, and mutants 29
of 30 and 19 of 20, the same by the design file's own runs.

4. Not covered
==============

EDGEs 3 to 5 do not reach this fault: a scratch case of only those passed
on the released RTL. They show only that a dropped RE has no effect. At
EDGE 4 one PRB of output was in flight, not two. In the seeded and held
runs the latency bound is checked on no PRB, because of the back-pressure
and stalls.
