.. ==========================================================================
.. lanes_01.rst : the testbench at three and five lanes
.. ==========================================================================

###################################################
Run lanes-01: the testbench at three and five lanes
###################################################

1. Fault
========

The weight fetch builds a row table that gives, for each lane cycle, the
row of each macro it reads: a lane cycle's first antenna and its last
antenna each set their macro's entry. A one-line fault that takes the
first antenna's row as antenna / 4 rather than antenna / 3 passed every
step of ``make ci`` at commit 938c4a5. At ``LANES`` = 4 each lane cycle
holds the four pairs of one antenna, so its first and last antenna are
the same and the last one's entry, written second, overwrites the wrong
row. The elaboration at four lanes is then unchanged, and sign-off's
bench, coverage and mutants run at four lanes only. At three and five
lanes a lane cycle spans two antennas in most cycles, and the wrong row
is read.

The datasheet (section 1) allows ``LANES`` from 3 to 5, and no test ran
the other two counts.

2. What was run
===============

``make check-lanes`` (new) runs the fifteen runs of the testbench, the
twelve of the design file and the three of the second bench in the
level's sign-off configuration, through the top-level testbench,
unchanged, on the RTL at ``LANES`` = 3 and at 5. Its top,
``tests/lanes/fhtx_lanes_tb.sv``, sets the lane count of the testbench's
fhtx instance by a ``defparam`` two levels down and stops before the
first edge if the instance does not have that count. Verilator, which
sign-off runs the testbench in, stops on such a ``defparam`` (Unsupported:
defparam with more than one dot), so the runs are made in the simulator
of the own checks. ``make check-lanes-fault`` (new) applies
``tests/faults/row_table.patch``, the fault above, to a copy of the weight
fetch and passes only when every run at ``LANES`` = 3 fails on a beat
mismatch. Both are CI steps of the 904 ps level.

The figures below are from the tree of commit 5d89265 at 4 threads, on
2026-12-23, run twice: alone, and again beside a CI run of a clean
checkout, which gave the same counts and workload figures. Each check
was also run once by hand on a bad input, from the same tree.

3. Results
==========

``make check-lanes``: 30 passed, 0 failed, in 32 s alone and 37 s beside
CI. The workload run gave
the figures below at 904 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - ``LANES``
     - REs per us (workload)
     - Worst PRB latency, cycles
     - Datasheet, sections 7 and 8
   * - 3
     - 97.67
     - 35
     - 11 cycles per RE, peak 100.6; no latency given
   * - 4 (sign-off's runs)
     - 132.86
     - 32
     - 8 cycles per RE; 32 cycles
   * - 5
     - 132.86
     - 31
     - 8 cycles per RE; 31 cycles

The testbench holds every PRB to its 36-cycle bound at each count. The
figures at four lanes come from the same top run by hand with
``LANES`` = 4.

``make check-lanes-fault``: all 15 runs at ``LANES`` = 3 failed on a beat
mismatch, 13 of them at the first beat of the run and ``extremes`` and
``extremes +seed=4`` at beat 1,024, in 5 s alone and 10 s beside CI.
Some of its lines::

    FAIL lanes3.workload exit 1, ERROR cycle 741: beat mismatch in segment 0, beat 0 (PRB 0 beat 0)
    FAIL lanes3.config exit 1, ERROR cycle 1213: beat mismatch in segment 0, beat 0 (PRB 0 beat 0)
    PASS check-lanes-fault all 15 runs at LANES = 3 failed on a beat mismatch, in 5 s

Runs by hand on bad inputs:

- The fault at ``LANES_FAULT_COUNT=4``: all 15 runs passed and the fault
  target failed (``0 of 15 runs at LANES = 4 failed on a beat
  mismatch``), which is why CI did not see the fault before.
- The fault at ``LANES_FAULT_COUNT=5``: all 15 runs failed on a beat
  mismatch.
- The top without its ``defparam`` line, run at ``LANES`` = 3 on the
  workload: the run stopped at time 0 with ``ERROR cycle 0: fhtx runs
  with LANES = 4, not the 3 asked for`` and exit 1.

4. Not run
==========

- No coverage and no mutants at three or five lanes: sign-off measures
  both at four lanes only, and the simulator of the own checks counts no
  coverage.
- No synthesis, layout, netlist simulation or timing at three or five
  lanes.
- The runs use 904 ps; the RTL runs have no delays, so the period changes
  only the figure in REs per us.
