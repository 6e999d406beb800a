.. ==========================================================================
.. verification.rst : testbench, model, coverage and mutants of fhtx
.. ==========================================================================

#######################
fhtx verification plan
#######################

1. Approach
===========

The reference model and the top-level testbench were written from the
datasheet and the interface specification, separately from the RTL. The
model turns an input beat stream into the output beat stream bit for bit,
without cycle timing. Its generator writes each test case as a stimulus file
and an expected-output file, and the testbench drives the stimulus, applies
its own back-pressure and compares every transferred beat. The sign-off
command runs the testbench in Verilator on the RTL and on the netlists, and
measures coverage and mutants.

2. Model
========

The model's unit tests (``make model-test``) cover rounding ties in both
directions, saturation at both ends of every narrowing, every exponent step
of the datasheet's table, the 36-bit power limit, sort ties and the all-zero
PRB, the boresight precoder, the DFT against a floating-point DFT, the output
packing and the stream rules (alignment after reset, the bank flip,
configuration for groups 69 to 127, partial PRBs, REs past 3275, a beat
taken at the first edge of a reset). One test plants half-up rounding and a
non-strict sorter comparison into a copy of the model and passes only when
the rest of the suite fails on them: 11 and 4 of 47 tests fail.
``make cases-check`` regenerates every case and compares it with the
committed files.

3. Testbench runs
=================

The testbench checks, in every run, every output beat against the model,
the prefix rule around a reset, the reset window of ``lm_ready`` and
``fh_valid`` (low from the first edge that samples ``rst_n`` low), the rule that ``lm_ready`` once high stays high until a
transfer, the stability of a stalled output beat, the 8-cycle spacing of
accepted REs, the 36-cycle latency of every PRB that arrives after the
framer has been ready for 400 cycles, and a watchdog. The table below lists
the fifteen runs. Sign-off takes at most twelve runs in the design file, so
the seed variants ``+test=stalls +seed=2``, ``+test=reset +seed=3`` and
``+test=extremes +seed=4`` run as a second bench of the same top, named in
each level's sign-off configuration. That bench counts for coverage and
mutants, where every run must pass, but not for the netlist simulations or
at a release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it adds
   * - ``+test=workload``
     - a full 273-PRB symbol and a short one with the next slot's
       configuration in band, a slot change, both streams at full rate;
       prints ``FIGURE msps`` and ``FIGURE prb_latency_cycles``
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - random gaps on ``lm_valid`` and random ``fh_ready``
   * - ``+test=stalls +hold=400``
     - framer stalls of hundreds of cycles
   * - ``+test=config``
     - configuration back to back, groups 69 to 127, the next slot's
       configuration ending the cycle before ``lm_slot``, a single-group and
       a full-carrier allocation
   * - ``+test=config +hold=300``
     - the same with framer stalls at every phase of a PRB's output
   * - ``+test=reset``, ``+seed=3``, ``+hold=300``
     - five resets in mid-traffic (mid-symbol, inside a configuration
       packet, either side of an ``lm_slot`` RE, mid-PRB), each with a beat
       offered in the first cycle after reset, alone, under random
       back-pressure and with beats held in the skid buffer
   * - ``+test=partial``
     - symbols ending in partial PRBs, symbols of fewer than 12 REs, a
       symbol longer than 3,276 REs
   * - ``+test=extremes``, ``+seed=4``
     - full-scale and saturating inputs and weights, all-zero PRBs, equal
       beam powers, a boresight precoder, every exponent step, rounding ties
       on the antenna samples
   * - ``+test=edge``, ``+seed=5``, ``+hold=300``
     - a beat taken at the first edge of each of five resets of 2 to 4
       cycles (a configuration beat for group 0 with bank A active and
       with bank B active, an ``lm_slot`` RE, an ``lm_sym`` RE with output
       in flight, the last RE of a PRB), each reset followed by four
       one-PRB slots that read no bank, bank A, bank B and bank A, alone,
       under random back-pressure and with framer stalls

Both grades have the same RTL, and sign-off runs the fifteen runs on each at
its own period, which it passes to the testbench: 904 ps for ``fhtx`` and
813.8 ps for ``fhtx_1229``.

Sign-off runs the testbench at the RTL's lane count, 4. The datasheet
(section 1) allows 3 to 5, so ``make check-lanes`` runs the same fifteen
runs through the same testbench, unchanged, on the RTL at ``LANES`` = 3
and at ``LANES`` = 5, under a top (``tests/lanes/fhtx_lanes_tb.sv``) that
sets the lane count of the testbench's fhtx instance two levels down. The
sign-off command runs the testbench in Verilator, which does not take such
a ``defparam``, so these runs are an own check (section 5) and count for
no coverage or mutant figure. At 904 ps the workload run measured 97.67
REs per us with a worst PRB latency of 35 cycles at three lanes, and
132.86 REs per us with 31 cycles at five (run lanes-01). The sorter's ties, which go to the lower beam
index by a strict compare on power alone, are held by the ``extremes`` runs
at both periods. Coverage and mutants are measured on each grade's
elaboration, which are the same.

4. Coverage and mutants
=======================

The figures below come from the whole sign-off of release 1.7, run
signoff-19, and are the same for both grades, whose elaborations are the
same. Coverage reached 100% of lines (668) and branches (202), against
90%, by the design file's own runs alone. At four lanes constants switch
off 46 points, which are not counted. Of 30 mutants drawn over all
modules, 29 were caught (bar 26), after three were proved equivalent and
one was set aside by the command's rule for idle RAM pins, unused reads or
scan mode, each redrawn. Of 20 in control logic, 19 were caught (bar 14).
The survivors, the lane sum's RE index condition inverted and
``u_input.list_pending`` stuck at 0, are those of releases 1.2 to 1.6.
Sign-off draws and runs its mutants at four lanes only, so a mutant that
changes nothing at four lanes, such as the row-table fault of section 5,
is caught only by the own check at three and five lanes, and no mutant
sweep runs at those counts.
The table below gives them, with the control mutant that run signoff-17's
draw set aside, and why no test can catch each.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Survivor
     - Reason
   * - ``!ends`` stuck at 1 in the lane sum's carry enable
       (``prod_valid && !ends``), set aside in run signoff-17
     - The gate then also opens in the cycle that finishes antenna 7, and
       the carry loads a sum that is never read, so the mutant only moves
       power. The command set it aside by its rule, without a proof.
   * - the condition of the lane sum's RE index register inverted
     - The register then loads in every cycle of an RE but the last. An RE
       takes 7 or more cycles at every lane count and its index is the same
       in all of them, so the register holds the same value when it is
       read.
   * - ``u_input.list_pending`` stuck at 0
     - The grid interlock already holds the next PRB until the scaler has
       issued the last read of the PRB before, and this scaler copies the
       waiting list in the next cycle, long before the last RE of the
       following PRB can arrive. The list interlock is a second guard that
       no input sequence reaches in this design; the long-stall runs drive
       the case that needs it.

The second-review case of a stalled framer letting a later PRB overwrite an
uncopied list is therefore closed twice over, and the runs with
``+hold`` drive it.

A clock gate's mutant that holds its enable at 1 only clocks registers that
keep their value, so it moves power and nothing that a test can see. The
mutant drawn in run signoff-13 of this kind (the first skid entry's gate
enable with ``skid_valid[0]`` stuck at 1) was proved equivalent by the
command and not counted. The power goals, not the testbench, hold the
gates open no more often than needed.

Release 1.4's coverage listed two branches of the lane sum's carry as
never taken, and release 1.5 traces both to the RTL. The carry's register
sat under its own gated clock, in a chain of ``if (keep_first)`` and
``else if (keep_second)``, with the gate enabled by either. The first
point is the then-arm of the outer if, which the simulator's line coverage
labels "elsif" as it did for the output unit's skid entry in release 1.4.
``keep_first`` needs a cycle that touches a lone antenna without finishing
it, and at five lanes no cycle code gives one: cycles 0 to 5 each touch
two antennas, cycle 6 finishes antenna 7, and codes 7 to 15 read the
tables as cycle 0. The second point is the inner if's implied else, which
holds the carry when neither keep is true, while the gate passes an edge
only when one of them is. Release 1.5 enables the gate on
``prod_valid && !ends`` and loads the carry at every edge of its clock.
At five lanes it always takes the second antenna's sum, and lane counts
that leave a lone antenna waiting keep the choice on ``two``. The lane sum
before and after the change was proved equal register by register at
three, five, six and seven lanes, with each clock gate read as its
enable and ``scan_en`` low. Coverage then read 687 of 687 lines and 210
of 210 branches at five lanes (run signoff-17).

5. Own checks
=============

The sign-off command does not trace scan chains, start a simulation from
unknown values, or measure the targets below, so the project's own checks
cover them. Each has a target that plants a fault and passes only when the
check fails on it. The table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Target
     - Check
     - Planted fault
   * - ``check-scan``
     - traces each of the sixteen chains from ``scan_out`` to ``scan_in``
       and shifts a pseudo-random pattern through it from an all-X start,
       with one capture cycle between two shifts
     - two scan inputs of one chain swapped
   * - ``check-reset``
     - starts the RTL and a netlist from X, applies 2- and 16-cycle
       resets, checks ``lm_ready`` and ``fh_valid`` known and low through
       the reset window from its first edge and the three flags known from
       the second, then compares 64 beats with the model
     - the reset of the start-up counter behind ``lm_ready`` removed
   * - ``check-lanes``
     - the fifteen runs of the testbench (section 3) on the RTL at
       ``LANES`` = 3 and 5; each run must pass, with the lane count seen
       in the testbench's fhtx instance
     - ``tests/faults/row_table.patch``, which reads the first antenna of
       a lane cycle from row antenna / 4 rather than antenna / 3 in the
       weight fetch's row table: every run at ``LANES`` = 3 must fail on a
       beat mismatch (``check-lanes-fault``). At ``LANES`` = 4 the last
       antenna of every lane cycle is the same antenna and its entry
       overwrites the wrong row, so sign-off's runs pass with it
   * - ``check-floorplan``
     - the outline of release 1.7 to the database unit, utilization over
       the L at most 54.00% (``utilization_placed_LEVEL`` with the
       grade's growth after placement, ``utilization_routed_LEVEL`` as it
       stands), on the final DEF the decap count of the decap stage,
       nothing in the notch, pins on the free stretches of their edges,
       SRAM pairs and channels, chains, the scan enable tree, supplies and
       both grids reaching every instance, and layers
     - a cell moved into the notch; ``lm_data[0]`` moved to the north-west
       corner; the supply vias over the mirrored SRAMs taken out; the die
       one row taller than release 1.7's; every scan flop at x4, placed
       in CI for both grades and final in ``make signoff``
       (``check-floorplan-util-fault``); on the final DEF, every decap
       cell removed (``check-floorplan-decap-fault``)
   * - ``area-table``
     - standard cells' area and count after every layout stage by kind,
       with the Vt mix and utilization over the L, each stage's count
       and area equal to the stage's own figures
     - one cell left out of the last stage's instance list
       (``area-table-fault``)
   * - ``check-spares``
     - every spare group of the spare stage's plan present, fixed in its
       tile or in its SRAM channel clear of the pin lanes, tied and
       unused, each group's first flop feeding only its second flop's
       scan input, and for each kind of spare the largest distance from
       any logic cell, SRAM channels included, at most 16 um (placed
       layout in CI, final layout at sign-off)
     - grid group ``spare_3_1`` removed and its chain closed around it
       (``check-spares-fault``); channel group ``spare_ch1_0`` removed
       the same way (``check-spares-channel-fault``); a functional flop
       stitched between ``spare_3_1``'s two flops
       (``check-spares-chain-fault``)
   * - ``check-vt``
     - SLVT at most 32% and RVT at least 30% of cells after recovery,
       and the mix and leakage at TT before recovery, reported without a
       limit, since recovery exists to bring the mix within it
     - every RVT cell but the dont_touch spares made SLVT
   * - ``check-clock``
     - every register and SRAM clock pin reached, SRAM pins and port
       registers within 5% of the period of the mean arrival
     - one weight SRAM clocked straight from the port
   * - ``views``
     - reads back every hand-off view: LEF and Liberty load, the netlist
       links against each corner, each SPEF annotates every loaded net,
       pins on their edges, the GDS's outline and cells against the DEF
     - the first net dropped from a copy of the fast SPEF
   * - ``views`` (comparison)
     - each timing view, ``func`` and ``shift`` at SS and FF, timed in a
       one-instance top against the routed block timed flat: every port's
       setup, hold and clock-to-output within a tolerance from the view's
       tables (integration notes, section 10)
     - in a copy of the fast ``func`` view, the hold arc at ``lm_data[0]``
       moved by +20 ps and the earliest clock-to-output arc at
       ``fh_data[0]`` by -20 ps: both fail over tolerance, nothing else
       (part of ``make views``)
   * - ``compare-test``
     - the comparison's Liberty reading, tolerances, early and late groups,
       straddled cells and failures on a small view
       (flow/test_compare_views.py)
     - its own cases of a point outside a table, a table that turns, a
       missing arc, a figure on one side only and a load that differs
   * - ``check-measurement``
     - every setting behind sign-off's power figure (the power table,
       modes and SDCs, corners and extraction rules, the macros and their
       views, the bench's runs and data) against a snapshot of release
       1.7, whose settings are release 1.2's but for the testbench, its
       cases and its runs
     - the power corner set to SS; the bench's last run dropped
   * - ``check-release-layout``
     - a grade's LEF (size, pins) and final or placed DEF (die, pins,
       macro places) against a summary of release 1.7's
     - one weight SRAM moved by one placement site
   * - ``power-test``
     - the power breakdown's classification and its reconciliation with
       sign-off's figures, on a small netlist of ``tests/power``
     - eight faults, such as a missing row, a total that does not
       reconcile and an unreadable figure
   * - route stages
     - the detailed-route and ECO stages fail on any router marker
     - run route-05, whose 64 nm gap in front of the framer pins left 71
       markers and stopped the stage
