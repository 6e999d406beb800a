.. ==========================================================================
.. signoff_16.rst : make signoff for each level and make views-all, 1.5
.. ==========================================================================

##################################################
Run signoff-16: clean checkouts of release 1.5
##################################################

1. Run
======

Each checkout below was a fresh clone with an empty build folder, and no
commit changed during it. It ran ``make signoff`` for ``fhtx``, then for
``fhtx_1229`` (what ``make signoff-all`` runs, with the second level run
even if the first fails), then ``make views-all``. Routing ran on 8
threads and the other stages on 4.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Outcome
   * - 918a045
     - ``fhtx`` gave SIGNOFF PASS with every goal. The power breakdown
       after it then stopped on the new buffer at the ``scan_en`` port,
       whose name no kind of the breakdown knew. Commit 42558c0 added the
       kind, and the run started again.
   * - 42558c0
     - ``fhtx`` gave SIGNOFF PASS, with a final DEF and netlist equal to
       the first checkout's, and every own check passed.
       ``fhtx_1229`` gave SIGNOFF FAIL on two items. Hold at FF was
       +8.911 ps against the goal of 9 ps, from
       ``u_weight_fetch.rd_addr_q[17]`` to an SRAM address pin, where the
       flow read +11.1 ps. The equivalence check left the next state of
       one spare flop, ``spare_ch2_0_flop_0``, undecided. Commit c231e7e
       raised the ECO stage's hold target to 12.5 ps and made Vt recovery
       meet its floors within 0.01 ps (run seeds-01), and the run started
       again.
   * - c231e7e
     - ``fhtx`` gave SIGNOFF PASS, and every own check passed.
       ``fhtx_1229`` met every goal and passed 27 checks, and gave
       SIGNOFF FAIL on the equivalence check alone, which again left
       ``spare_ch2_0_flop_0``'s next state undecided. This is the
       released commit.

``make signoff`` stops after a failed sign-off, so the own checks of
``fhtx_1229`` (the power breakdown and every check that ``make signoff``
runs after it, equivalence included) were run by hand in the same
checkout after its sign-off, with the same targets. ``make views-all``
ran last (820 s). The checkout ran from 21:11 to 22:17 UTC.

After ``fhtx``'s sign-off, a picture target run from another checkout on
this build folder ran ``fhtx``'s layout stages again in place, because a
stage's stamp names its folder by path. The final DEF that it wrote is
byte for byte the copy that sign-off had taken of the signed-off layout,
and the views, the drop-in check and the unit picture read it.

2. Results
==========

The table below gives sign-off's figures of both grades at c231e7e, with
release 1.4's (run signoff-15) in brackets.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``fhtx``, 904 ps
     - ``fhtx_1229``, 813.8 ps
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL, 27 checks passed, equivalence undecided
   * - setup at SS, hold at FF
     - +19.8 ps, +11.2 ps (+21.1, +9.4)
     - +20.1 ps, +10.5 ps (+19.6, +9.7)
   * - ``power_mw``
     - 67.478 mW (67.742)
     - 75.258 mW (75.721)
   * - standard cells, goals 13.173 or 15.264 and 12.98 or 15.07 mW
     - 12.898 mW (13.162)
     - 14.695 mW (15.159)
   * - clock network, sequential, combinational
     - 1.601, 3.682 and 7.616 mW (1.905, 3.690, 7.567)
     - 1.830, 4.146 and 8.720 mW (2.198, 4.147, 8.814)
   * - clock slew at TT
     - 38.6 ps (23.9)
     - 39.6 ps (23.5)
   * - static IR, VDD and VSS
     - 0.53% and 0.60%
     - 0.54% and 0.66%
   * - cells, synthesized and routed
     - 24,822 and 28,490
     - 25,715 and 29,268
   * - coverage, mutants
     - 100% and 100%, 29 of 30 and 19 of 20
     - the same

Sign-off's goals and the equivalence item read:

::

    fhtx       PASS  goals        8 of 8 items passed
    fhtx_1229  PASS  goals        8 of 8 items passed
               ERROR equiv        5 of 6 items passed
               error registers: 1 of 4067 registers' next states are
                     undecided: spare_ch2_0_flop_0

3. Own checks
=============

Every own check passed in both grades on the final netlist and DEF of
c231e7e, and each failed on its planted fault: the measurement settings
against release 1.2 (36 items each), the floorplan (11 items, the decap
count included), the spares (15 items, every logic cell within 14.8 um of
a spare of each kind, 14.0 um in the channels), the Vt mix, the clock
arrivals (6 items), scan shift through all 16 chains (37 items), the
four-state reset (30 items) and equivalence of the routed netlist to the
RTL with ``scan_en`` low (proved in both grades). The tree report ran on
both grades after the builder and on the final netlist, and the power
breakdown reconciled with sign-off in both. ``make ci`` passed from a
clean clone of c231e7e beside the run: 32 steps in 952 s.

Each grade's views read back, and each timing view matched the routed
block in all 1,888 figures. The largest difference was 2.01 ps at 904 ps
(``scan_en`` setup in ``shift`` at FF, against 13.11 ps) and 0.64 ps at
813.8 ps (``fh_data[51]``, against 4.25 ps). ``rst_n`` differed by at
most 0.07 and 0.22 ps, against 2.30 ps in release 1.4. The drop-in check
found the two grades' abstracts and routed layouts equal (5 items), and
each grade's LEF and routed DEF equal to release 1.2's (5 items each). The
comparison, the readback, the drop-in check and the release layout check
each failed on their planted faults.

4. Not covered
==============

The equivalence check's undecided item at 813.8 ps is listed in
signoff/pending, with the project's own equivalence check standing in.
Why the command leaves this one spare flop undecided, when it decides the
79 others of the same shape, was not found. The SRAMs' power rests on
their typical views' energy per clock edge. No top-level flat timing was
run. The decap's capacitance is an estimate, and no dynamic IR drop was
analysed.
