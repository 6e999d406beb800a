.. ==========================================================================
.. design_review.rst : review findings of the fhtx plan and their tests
.. ==========================================================================

####################
fhtx design review
####################

1. Findings
===========

The plan was reviewed by reading it against the requirements, and each fault
below was shown by a failing case. The table gives the case, its severity,
the fix taken into the datasheet (or the reason for none), the test or run
that covers it, and its state. A finding is closed only when its test or run
has passed on the current design.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 24 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - 1
     - The weight bank flipped when the ``lm_slot`` RE entered the lanes, after
       the fetch had read its first antennas from the old bank, so PRB 0 of
       every slot used the old weights.
     - high
     - Bank select flips at acceptance of the ``lm_slot`` RE, which always
       makes the fetch read again after any earlier configuration write has
       reached the macro (datasheet 4.2).
     - bench run ``config``: next-slot configuration up to the beat before
       ``lm_slot``, single-group and full-carrier allocations
     - closed: both ``config`` runs pass
   * - 2
     - A reset in mid-traffic left the engine counting REs from the wrong
       point and reading a bank that held two slots' weights.
     - high
     - After reset, REs are discarded until the second ``lm_slot``;
       configuration is written from the release of reset (datasheet 6).
     - bench run ``reset``: resets mid-symbol, during configuration and next
       to ``lm_slot``
     - closed: the three ``reset`` runs pass
   * - 3
     - The exponent from a leading-zero count of the magnitude overflowed at
       +511 and wasted a bit at -256; a saturated beam had no legal exponent.
     - high
     - Exponent from the signed extremes, 0 to 8 (datasheet 3.6).
     - model unit tests of every rounding carry; bench run ``extremes``
     - closed: 46 model tests and both ``extremes`` runs pass
   * - 4
     - ``scan_en`` was held constant in both modes, leaving the enable tree
       and gated registers untimed in shift, and an input flop on
       ``scan_en`` would corrupt its chain.
     - high
     - ``scan_en`` is 0 by case analysis in ``func`` only and a timed input
       in ``shift``; it is never registered (datasheet 2 and 9).
     - early sign-off in both modes; scan shift simulation of all sixteen
       chains on the routed netlist
     - closed: the early sign-off passes in both modes, and the scan shift
       check passes on all sixteen chains of the routed netlist
       (run signoff-01)
   * - 5
     - Under a long framer stall the beam indices and exponents of PRB
       ``n+1`` overwrote those of PRB ``n`` while it was still being sent,
       and a held grid read returned X.
     - high
     - Sorter entries carry the exponent, the scaler copies the list when it
       starts a PRB, and a held grid read is captured (datasheet 3.7, 4.3).
     - bench runs with ``fh_ready`` low for 30 to 200 cycles at every phase
       of a PRB
     - closed: the ``+hold`` runs pass
   * - 6
     - The DFT stage holding the 1/sqrt(2) product needed about 1,450 ps in
       RVT at SS.
     - high
     - Registers after butterflies 1 and 2, after the product in carry-save
       form, and after the final add (datasheet 7).
     - placed timing at SS with the worst DFT and statistics paths recorded
     - closed: DFT +30.9 ps and statistics -13.4 ps at placement (run
       place-lanes-5); setup +18.5 ps at SS after routing (run signoff-01)
   * - 7
     - An outline taken from the synthesized area put the notch floor at
       83.9 um, under the 84 um tops of the weight macros.
     - high
     - Outline from the placed area after the tree and repair, notch floor at
       least 86 um (datasheet 12.1).
     - notch keep-out check on every layout; outline derivation
     - closed: the notch holds nothing on the placed and the final
       layout; the utilization of 54% stays pending
   * - 8
     - The limits give 100,000 cells while the plan estimates 50,000, so the
       size check passes twice the planned netlist.
     - low
     - Not adopted. The limit is a ceiling, and the block is held to its
       estimate by setting ``LANES`` from the counted cells.
     - cell count of the first synthesis and placement
     - not adopted

2. Cases from the second review
===============================

Two further cases were found by reading the plan. Both held for the plan and
were fixed in the datasheet before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 20 16

   * - No.
     - Case
     - Fix
     - Test
     - State
   * - S1
     - A framer stall that begins as PRB ``n`` is being sent lets PRB
       ``n+2`` reach the sorter while the list of PRB ``n+1`` waits to be
       copied, so PRB ``n+1`` leaves with wrong beams and exponents.
     - The last RE of a PRB is not accepted until the scaler has copied the
       previous list (datasheet 5.1).
     - bench runs with ``+hold`` stalls at every phase of a PRB
     - closed: the runs pass; the list interlock is a second guard
       behind the grid interlock
   * - S2
     - Zero-power beams never entered the sorter, so a boresight precoder or
       an all-zero PRB sent cleared entries as beam 0.
     - Each entry has a valid bit, and any candidate fills an invalid entry
       (datasheet 3.7).
     - bench run ``extremes`` and model unit tests
     - closed: both pass

3. Review of the later decisions
================================

The decisions taken in the datasheet after the plan (five lanes, discarded
partial PRBs and REs past 3275, the bank flip on a discarded ``lm_slot`` RE,
the one-stage reset tree, the two interlocks, the sorter's valid bits and
unspecified output data while ``fh_valid`` is low) were reviewed in the same
way, by someone with no part in them. Two faults were shown and fixed; the
other decisions held for the cases worked.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - With the reset flop at the pin as the only reset of ``lm_ready``, a
       beat offered in the cycle after the first edge that samples
       ``rst_n`` low was transferred at the second edge and dropped, while
       the input was in reset; ``fh_valid`` likewise.
     - medium
     - ``lm_ready`` and ``fh_valid`` also take the pin, so both fall at the
       first edge (interface specification, section 5).
     - the testbench's reset window from the first edge in all reset runs,
       and the four-state reset check; both fail on the earlier RTL
   * - L2
     - ``fh_last``, ``fh_sym`` and ``fh_slot`` came from an output register
       that reset does not clear, so they stayed unknown after reset.
     - medium
     - The three flags of the output register are reset.
     - the four-state reset check holds the flags known from the second
       edge; it fails on the earlier RTL


4. Floorplan at the 54% outline
===============================

The floorplan with all six weight macros west of the notch was reviewed
before it was built, and five cases were found. The table gives each with its
fix, the test or run that covers it, and its state.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 20 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - F1
     - With the weight row along the south edge, the easternmost macro
       separates the band above the row from the strip under the notch, so
       the beam path is split across it and the lane sum to DFT and
       serializer to statistics paths gain 40 um or more of wire.
     - high
     - The row stands at the north of the west part, so the band below it
       and the strip form one region (datasheet 12.2).
     - both rows placed on the same outline; placed WNS at SS and the two
       paths of each
     - closed: north +17.5 ps, south -62.1 ps; lane sum to DFT +48.9 and
       +28.8 ps, serializer to statistics +17.5 and +6.6 ps (runs place-54)
   * - F2
     - Under a south row the south edge has rows behind it only at the
       channel mouths, and a pin script that counts from the row's west end
       puts ``clk`` off the die.
     - medium
     - The pin script and the floorplan check both take the spans from the
       free stretches of the edges in the layout (datasheet 12.3).
     - the floorplan check's pin item on the layout, and on a copy with
       ``lm_data[0]`` moved to the north-west corner
     - closed: 257 pins pass; the moved pin fails the check
   * - F3
     - At 537 rows each channel can be at most 9.35 um, and a macro origin
       snapped east would push the easternmost macro into the notch.
     - low
     - Channels derived from the core's width west of the notch, the macro
       row placed from the west, and the macro stage stops if a macro
       reaches past the notch edge. At 534 rows the channels are 9.05 um.
     - the channel report of the global route, and the notch keep-out check
     - closed: no overflow in any channel, at most 28.8% of the M3 tracks in
       the middle channel (run groute-54); the notch holds nothing
   * - F4
     - The easternmost macro stands 1.2 um behind the notch edge, and M4 is
       inside its obstruction, so an M4 framer pin there has no access.
     - low
     - The framer pins are on M6 only, and their wires cross the macro on
       M5 to M7.
     - pin access ahead of routing, the routed framer paths at SS, and the
       floorplan check's pin item (M6 only)
     - closed: no cell pin without access, every framer net routed, worst
       framer output +327.3 ps at SS (run signoff-06; +207.4 ps before the
       pins were packed, run signoff-05)
   * - F5
     - A supply connection written for ``R0`` and ``MY`` leaves an SRAM that
       is flipped about the x axis unconnected.
     - low
     - The SRAM grid is defined for every orientation found in the layout
       (R0 and MY in this floorplan).
     - the floorplan check's supply item in CI, and the sign-off power grid
       check
     - closed: every supply pin on its net; IR drop 0.61% and 0.73% (run
       signoff-06)

5. Review of the settled floorplan
==================================

Where the layout scripts settled the floorplan differently from the plan (534
rows instead of 537, narrower channels, the grid pair's place and the pin
spans), the scripts, the datasheet's floorplan section and the requirements
were reviewed by someone with no part in them, against the first layout at
the 54% outline (run signoff-05). Six faults were shown, and the table gives
them in the same form as above.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 20 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - The channels were a fixed 9.05 um, so 534 rows was also the lowest
       outline on which the row fitted. A netlist 18 um2 smaller asks for 533
       rows, where the macro stage stopped with the row past the notch edge.
     - high
     - The channels share the width west of the notch, rounded down to the
       site width, with a stated minimum of 8 um, and the floorplan check
       expects the same width.
     - floorplan and macro stages at 533, 534 and 535 rows
     - closed: channels of 9.018, 9.072 and 9.180 um, every row placed
   * - R2
     - The datasheet rounds the height down to the row grid, but the
       floorplan stage rounded to the nearest row, so a derived 144.355 um
       gave 535 rows and 53.9%.
     - medium
     - The outline is computed once, rounding the height down, for the
       floorplan stage, the check and the placement report, which also
       gives the row count.
     - the floorplan stage with a height of 144.355 um
     - closed: 534 rows
   * - R3
     - The floorplan check passed any placed utilization from 51 to 56%,
       so it passed the 537-row outline that missed 54% after the tree.
     - medium
     - A placed layout must reach 54% with the allowance for the tree and
       repair buffers, and fall under it with one row more. A routed layout
       must reach 54%.
     - the floorplan check on the placed and the routed layout
     - closed: placed 54.12% with the allowance and 53.93% one row taller;
       routed 54.27% (run signoff-06)
   * - R4
     - All framer pins faced the easternmost weight macro, between y = 85.4
       and 141.2 um, so the placer put some port buffers in the east channel
       and ``fh_valid`` took a 76 um detour. The router's 138 markers at the
       notch edge would also hide a new marker there.
     - medium
     - The framer pins are packed two M6 tracks apart from just above the
       notch corner (y = 80.6 to 89.3 um). The stage figures count the
       router's markers off the notch edge apart.
     - the port buffers' places, the routed framer paths at SS and the
       markers off the notch edge
     - closed: every framer port buffer in the strip (x 129.8 um); of the
       router's 138 markers none lies off the notch edge (run signoff-06)
   * - R5
     - The floorplan check's supply item looked only at net assignment, so
       an SRAM whose orientation the supply grid missed still passed.
     - medium
     - The item also checks that the VDD and VSS grids reach every
       instance.
     - the floorplan check, and a copy of the placed layout without the
       M4 to M5 vias over the mirrored SRAMs
     - closed: the copy fails on both grids, the layout passes
   * - R6
     - The check did not test the room for the output register beside the
       grid pair, accepted framer pins at the notch corner, and the pin
       script would have placed pins off an edge with no free stretch.
     - low
     - The check tests the grid pair's 14 um from the notch edge and pin
       spans inset from their free stretches, and the pin stage stops on a
       free stretch under 6 um.
     - the floorplan check on the layout
     - closed: 10 items pass

6. Hand-off of release 1.0
==========================

Read as the level above reads it, the hand-off of release 1.0 had four weak
points. Release 1.1 fixed them on the frozen RTL; the table gives them in the
same form as above. R4's filter of the router's markers is one of them: the
framer pins are where R4 put them, but the markers are gone and nothing is
filtered.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 20 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - H1
     - The timing views were read back, but their values were never compared
       with the block, so a wrong arc would go unseen at the top.
     - high
     - Each view is timed in a one-instance top and compared port by port
       with the routed block timed flat, within a tolerance from its own
       tables (integration notes, section 10).
     - ``make views``, with arcs moved by 20 ps in a copy of a view
     - closed: 1,888 figures within tolerance, the moved arcs fail (runs
       signoff-10 and signoff-11)
   * - H2
     - No view of mode ``shift``: the top had no arcs for ``scan_en`` or the
       shift budgets.
     - medium
     - Views in ``shift`` at SS and FF, read back and compared.
     - the readback and the comparison
     - closed (runs signoff-10 and signoff-11)
   * - H3
     - The router left 138 markers at the framer pins and the route stage
       filtered them out, so a new marker on that edge would pass.
     - medium
     - The M6 obstruction over the notch stands back 72 nm in front of the
       pins; the route and ECO stages fail on any marker.
     - runs route-05 (64 nm, 71 markers) and route-06 (72 nm, none)
     - closed: 0 markers (runs signoff-10 and signoff-11)
   * - H4
     - The documents named the release by the tag ``v1.0`` alone, and no
       tag reached the repository (``git tag`` lists none).
     - low
     - The README, release notes and integration notes name the run and the
       released commit by its hash.
     - reading the documents
     - closed

A review of the comparison of H1, read against the output of run
signoff-10, then found the faults below. All but C2 are fixed in commit
3579330, which run signoff-11 signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 20 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - C1
     - The tolerance took the slew cell of the top's point only; the
       block's point lay in the next cell for 12 figures, where the bound
       does not hold.
     - medium
     - The range spans the cells from the block's point to the top's.
     - unit test of straddled cells
     - closed
   * - C2
     - The tolerance (2 to 21 ps, 2 to 24 ps since C1) is far wider than
       the differences found (at most 2.0 ps), so an arc wrong by a few ps
       passes.
     - medium
     - None: a tolerance from the interpolation error and the slew
       difference alone (0.1 to 1.1 ps) fails figures whose difference
       comes from the view's own entries, which differ from the block by
       up to 1.7 ps with the same slews on both sides.
     - run views-03
     - open, listed in the release notes
   * - C3
     - The fault check moved one input arc by a constant, accepted any
       failure and stood outside ``make views``.
     - medium
     - It also moves the earliest clock-to-output arc of an output, must
       fail over tolerance on the two figures alone, and runs in ``make
       views``; unit tests hold the tables' axes and the early and late
       groups.
     - ``make views``, ``make compare-test`` (a CI step)
     - closed (run signoff-11)
   * - C4
     - The integration notes said that the top derates the view, but gave
       no rule; a top that leaves it underated reads about 12 ps of hold
       that it does not have.
     - medium
     - Section 8 of the integration notes gives the derates to set on the
       view's cell.
     - reading the notes
     - closed
   * - C5
     - Hold and the earliest arrival were read at the latest slews.
     - low
     - They are read at the earliest.
     - the comparison
     - closed
   * - C6
     - A table without an index, or whose rows did not match it, was not
       caught; the final stage counted router markers without failing.
     - low
     - Both fail.
     - unit test; the final stage
     - closed
   * - C7
     - ``fhtx_slow_shift.lib`` matched the func views' pattern rule too, and
       an older make would take it.
     - low
     - A static pattern rule names the shift views.
     - ``make views``
     - closed
   * - C8
     - Files that the comparison writes did not say what wrote them, and
       the release notes said a fresh clone holds no tag, where the point is
       that no tag reached the repository.
     - low
     - Each written file opens with its writer; the notes are reworded.
     - reading the files
     - closed

7. Speed grade at 1228.8 MHz
============================

The plan for a second level, ``fhtx_1229`` at 813.8 ps (architecture plan,
section 9), was read against the requirements, the datasheet and the
integration notes of release 1.1. The table below gives the faults found
and fixed in the plan, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 24 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - G1
     - The 904 ps grade would take any stage added for the new grade and
       be closed again, so release 1.1 could no longer be rebuilt from its
       commit, and its latency, netlist, Vt mix and views would change
       with no request for them.
     - high
     - An RTL change for the new grade sits behind a parameter or define
       of its design file, and ``fhtx`` elaborates to the released RTL.
       Run grade-01 showed that the new grade needs no RTL change, so both
       levels share the released RTL.
     - ``fhtx`` rebuilt from the release commit: synthesized netlist,
       routed DEF, final netlist, SPEF and GDS against run signoff-11
     - closed: from commit b27b9bc the synthesized netlist,
       routed DEF, final netlist, SPEF, GDS and views are byte for byte
       those of run signoff-11, with SIGNOFF PASS (run signoff-12)
   * - G2
     - The last DFT stage (``h_i`` to ``b_q``) had +21 ps at 904 ps, so
       about -69 ps at 813.8 ps, and Vt recovery and placement were read
       as able to close it, which they cannot for a path inside one stage.
     - high
     - RTL first for any unit more than about 30 ps short at placement,
       the DFT first, then Vt and sizing.
     - run grade-01: the released RTL synthesized at 813.8 ps and placed,
       worst setup slack of each unit group before recovery
     - closed: the DFT places at +24.7 ps and no unit is more than 26.6 ps
       short, so no RTL change was made; the layout closes (run grade-01)
   * - G3
     - The port budgets were read as counting from the clock edge at the
       pin, so the tree's 190 ps insertion would leave ``lm_ready`` about
       107 ps for its clock-to-output, buffer and wire.
     - medium
     - The trial reports the ``lm_ready`` and framer output paths, the
       tree may tap the port registers earlier, and the integration notes
       give the new grade's clock arrival table.
     - the port paths of the clock check at SS, with their clock arrival
     - closed: budgets count from the mean arrival, the port
       registers stand within 6.4 ps of it, ``lm_ready`` keeps +28.1 ps
       in the flow after recovery and sign-off passes; no earlier tap was
       needed (run signoff-12)
   * - G4
     - The plan's 147 M REs/s had no source, and a bench held to 904 ps
       would understate the activity for power and IR by 10%.
     - low
     - The datasheet gives the peak of 153.6 M REs/s and the workload's
       figure; the bench takes its period from sign-off.
     - the bench's workload at 813.8 ps, and the power run's period
     - closed: 147.59 REs per us at 813.8 ps; the power
       check ran the workload at 0.814 ns (run signoff-12)
   * - G5
     - A level named ``fhtx_fast`` would collide with release 1.1's
       ``fhtx_fast.lib``, and the integration notes' library glob
       ``fhtx_*`` would match the new grade's views too.
     - low
     - The level is ``fhtx_1229``, its views keep their own names and
       folder, and the notes name each grade's libraries.
     - the notes' derate commands on both grades' views in one session
     - closed: ``fhtx_*`` matches both grades' libraries, each
       named library one, and each grade's commands move its
       clock-to-output by 5% of the arc (run signoff-12)
   * - G6
     - A comparator on power and beam index would lengthen the one-cycle
       compare-and-shift, or give ties to the higher beam if the index is
       not inverted.
     - low
     - The sorter compares power alone, as it does in release 1.1,
       because candidates arrive in beam order and a strict compare gives
       ties to the lower index.
     - the bench's tie cases (``extremes`` runs) at 813.8 ps
     - closed: both ``extremes`` runs pass at 813.8 ps with the
       sorter unchanged (run signoff-12)

8. Power recovery at both grades
================================

The plan for release 1.3, power recovery at both grades (architecture
plan, section 10), was read against the requirements, the datasheet, the
RTL, sign-off's description of its power check and the run records of
release 1.2. The table below gives the faults found and fixed in the
plan, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 24 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - P1
     - The standard cells' baseline took the macros at the 40.0 mW that
       the limits state, but their timing views also charge 1.345 pJ on
       every clock edge and 128.9 uW of leakage, so the cells are about
       13.9 and 16.1 mW, not 38.8 and 43.6 mW, and a goal on the plan's
       figure would pass release 1.2 unchanged.
     - high
     - Every bound comes from release 1.2's own report, and each goal
       must fail on release 1.2.
     - the breakdown of both grades reconciled with sign-off (run
       power-00), and the goals on release 1.2 (run power-01)
     - closed: the rows give sign-off's totals within 4e-13 mW, and the
       two power goals fail on release 1.2's databases (runs power-00 and
       power-01)
   * - P2
     - Every macro's clock runs in every cycle, and the inactive weight
       bank's three macros cost about 8.9 and 9.9 mW for writes in about
       4% of the cycles, yet the plan let only the standard cells save.
     - high
     - A clock gate per weight bank, open while the bank is active or a
       write to it is pending, and one per grid macro on its chip enable,
       both from flops, with the saving stated to rest on the macros'
       views.
     - the macros' power before and after, the gates' enable paths at
       813.8 ps, hold at the macro pins at FF, the locked bench on both
       grades
     - closed: the SRAMs' power fell from 64.887 to 54.582 mW and from
       72.005 to 60.559 mW, the gates' enables have +218 ps or more of
       setup at SS at 813.8 ps, hold at the SRAM pins is at least
       +17.2 ps at FF, and the bench passes on both grades (run
       power-02); in run signoff-13 the SRAMs take 54.582 and 60.562 mW,
       and every SRAM clock pin stands within 5% of the period (45.2 and
       40.7 ps) of the registers' mean arrival
   * - P3
     - The power is an average over the workload, so a change that costs
       the read-ahead would slow every RE by two cycles, still pass the
       92 M REs/s limit and cut the average power by 10% while the
       workload's energy rises.
     - medium
     - A goal holds ``bench_msps`` to 99.5% of release 1.2's in each
       grade.
     - ``bench_msps`` and the workload's length in every run record, and
       the goal on a slowed schedule
     - closed: the goal fails at 107.15 and 119.02 REs per us with the
       slowed schedule (run power-01); the workload's length is 26,003.56 ns at 904 ps in every run, and
       release 1.3 keeps 132.86 and 147.59 REs per us (run signoff-13)
   * - P4
     - The power check's workload, mode, corner, views, parasitics and
       bench runs sit in files that are not locked, and the slow corner
       alone would cut the dynamic power by about 19%.
     - medium
     - An own check compares these settings with release 1.2's, and the
       run records quote sign-off's power line.
     - ``make check-measurement`` and its planted slow corner and dropped
       bench run, in CI
     - closed: 36 items pass on each grade, and the check fails on each
       planted fault and on that item alone (CI)
   * - P5
     - The fixed outline meets the utilization check from both sides:
       1.6% fewer cells take ``fhtx`` below 54%, and 27 more clock gates
       fail the check of the tallest outline.
     - medium
     - The floorplan check holds both grades to release 1.2's outline and
       reports utilization. No cell is added to hold it, and a grade
       below 54% is listed with its figure.
     - the floorplan check on both grades after each lever
     - closed: release 1.2's outline on both grades to the database
       unit, with 54.23% and 54.92% routed (run signoff-13), and the
       outline item fails on a die one row taller (CI)
   * - P6
     - Stopping the idle reads while ``lm_ready`` waits would feed the
       lanes the unknown data that the macro model drives after a cycle
       without chip enable, or cost two cycles an RE, and would save
       nothing, since the idle reads move no standard-cell net and the
       macros' energy is charged on every edge.
     - medium
     - The lever is struck, and the bank gate's enable covers every read,
       the read-ahead included.
     - the locked bench's stall and configuration runs on both grades,
       and the assertion that every chip enable is under its gate
     - closed: the stall and configuration runs pass on both grades, and
       the assertion fails in all 12 runs when writes are taken out of
       the bank gate's enable (run power-02)
   * - P7
     - The first standard-cell levers aimed at registers that release 1.2
       already gates, and a clock lever judged at placement sees its
       saving but not the cost of its gate's subtree.
     - medium
     - The levers are ranked by the breakdown and judged after the tree
       with the workload's activity.
     - the breakdown, and each lever's record after the tree
     - closed: the levers were ranked by run power-00, and each was
       judged by sign-off's power after the tree and routing (runs
       power-02 to power-07)
   * - P8
     - Sizing for power after Vt recovery could take ``fhtx_1229`` from
       +20.0 ps to about +1 ps and still sign off, the SRAM paths on
       typical views included.
     - medium
     - Every lever keeps the flow's margins of release 1.2 (15 ps of
       setup at SS and 9 ps of hold at FF in both modes), and sizing runs
       before Vt recovery.
     - each lever's slack before and after
     - closed: every kept lever left the flow at 15 ps of setup or more
       and 9 ps of hold or more, sizing ran ahead of Vt recovery and was
       not kept (run power-06), and sign-off reads +20.8 and +21.1
       ps of setup (run signoff-13)

9. ECO-ready base review
========================

The plan for release 1.4, spare and decoupling cells at both grades
(architecture plan, section 11), was read against the requirements,
sign-off's description of its frozen, equivalence and gate-simulation
checks and its notes on ECOs, the flow's scripts and the run records of
releases 1.2 and 1.3. The table below gives the faults found and fixed in
the plan, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 24 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - E1
     - The kit's decap cells are spacers to the placer, and the ECO stage
       removed every spacer and refilled with plain fillers, so each
       repair on the routed database (401 hold cells at 813.8 ps in run
       grade-01) would delete all decap without a report. Rows full of
       decap would also leave that repair no room.
     - high
     - The ECO stage removes plain fillers by name, decap takes only part
       of each gap so that hold repair still finds sites near the lanes,
       and the floorplan check counts the decap on the final DEF.
     - a build in which the ECO stage repairs, with the decap count
       before and after it (run signoff-15), and the floorplan check on a
       final DEF without decap (``make check-floorplan-decap-fault``)
     - closed: in both grades the ECO stage added 84 and 29
       cells, with 7,149 and 7,188 decap cells before it and
       the same numbers after, and the decap item fails on the final
       DEF without decap in both grades (run signoff-15)
   * - E2
     - A rehearsal ECO on the released bench, model and design file would
       fail gate simulation on its changed sorter compare and the
       equivalence of the final netlist with the released RTL. Made under
       the requirements' ECO rule instead, it would be a signed-off level
       whose function was never asked for.
     - high
     - No rehearsal is made. A metal-only ECO is made when a change is
       asked for, under that rule (integration notes, section 12).
     - none, because no change was asked for. The spare check holds the
       spares instead (E3).
     - closed in the plan, and no ECO was made
   * - E3
     - About 86% of the flops sit behind unit clock gates, so a spare
       flop on the nearest tree leaf would usually take an unrelated
       enable, and 60 spare flops on free-running leaves would cost about
       0.1 mW at 813.8 ps, half of the 0.23 mW left on that grade's
       standard-cell power goal.
     - medium
     - Each group's two flops sit behind the group's own clock gate, with
       ``scan_en`` on its test enable, so they shift in test and draw no
       functional clock power beyond the gate's clock pin. The gate's
       enable is held low by the group's second flop (E6).
     - the standard cells' and the block's power of both grades with the
       spares placed, before the decap and the hold settings (run
       spare-01), the scan shift check through the chains that hold the
       spare flops, and the spare check on a placed layout without group
       ``spare_3_1`` (``make check-spares-fault``)
     - closed: with the spares the standard cells took 13.170 and
       15.436 mW against goals of 13.173 and 15.264 mW (run spare-01).
       The spares drew about 12 uW of it; the rest came from repair, and
       the 813.8 ps grade missed its goal until hold repair and flop
       sizing changed (run spare-02). Release 1.4 signs off at 13.162
       and 15.159 mW (run signoff-15). The scan shift check passes on
       both grades' final netlists (run signoff-15), and the spare check
       fails without ``spare_3_1`` (``make ci`` on commit 6cadf8e).
   * - E4
     - A fresh synthesis of a patched sorter restructures its 36-bit
       compare, its gate names match nothing in the base, and mapping it
       in copies whole fan-in cones as new cells and sweeps dead ones,
       which the frozen base layers forbid.
     - medium
     - No resynthesized patch is asked for. The group is sized for a
       netlist edit by hand of a few gates and one register, proved equal
       to the synthesis of the patched RTL when a change is asked for.
     - none, because no change was asked for
     - closed in the plan, and no ECO was made
   * - E5
     - A new short flop-to-flop path through one spare gate, launched and
       captured on different leaves, meets 8 ps of hold uncertainty at FF
       with no cell to add, and release 1.3 signs off the 813.8 ps grade
       at +8.7 ps of hold.
     - medium
     - Each group holds two hold buffers, and a goal in each level's
       configuration holds hold at FF in sign-off to at least 9 ps. The
       flow repairs hold to 11 ps and Vt recovery keeps 12 ps, because
       sign-off read hold up to 1.2 ps under the flow (run spare-03).
     - the goal on release 1.3's 813.8 ps database (run hold-01), and
       both grades' sign-off (run signoff-15)
     - closed: the goal fails at +8.7 ps on release 1.3's 813.8 ps
       database (run hold-01), and sign-off reads +9.4 and
       +9.7 ps at FF (run signoff-15)
   * - E6
     - Found in run spare-01. The timer reads a clock gate whose enable
       is tied low as closed in every mode, although its test enable is
       live in ``shift``. The spare flops then had no clock, and the scan
       inputs after them were unconstrained: 28 endpoints in each mode,
       which fails sign-off's constrained check.
     - high
     - The gate's enable comes from the group's second flop, whose data
       input is tied high. That flop closes the gate at its first clock
       edge and keeps it closed, so the flops still draw no functional
       clock power, and the timer sees a clock.
     - sign-off's constrained check on both grades (run signoff-15)
     - closed: the constrained check passes on both grades, 19 of 19 items (run signoff-15)
   * - E7
     - Found in the first build with the hold target of 10 ps. The
       router's hold repair also pads ends that already meet the target,
       so the ECO stage added 886 hold buffers on the scan links to mend
       3 ends at 813.8 ps.
     - medium
     - A hook kept with the tools restricts the ECO stage's hold repair
       to the ends under the target.
     - the same build again: the ECO stage added 2 cells at 813.8 ps and
       6 at 904 ps
     - closed
   * - E8
     - Found in run spare-02. The port budgets count from the mean clock
       arrival, which the SDC takes from the tree when it is read. The
       flow read it before the extracted parasitics, so at 904 ps its ECO
       stage saw the hold of ``lm_data[116]`` at +10.2 ps where sign-off
       read +7.9 ps, under the hold goal.
     - medium
     - Every stage that times extracted wires reads the SDC again after
       them, as sign-off does.
     - both grades' sign-off with the hold goal (run signoff-15)
     - closed: sign-off reads hold at +9.4 and +9.7 ps at FF (run signoff-15)
   * - E9
     - Found in run signoff-16. The scan stitch orders flops by place,
       and at 813.8 ps it put ``u_input.re_meta[3]`` between the two
       flops of group ``spare_ch2_0``. The first spare flop, which nothing
       resets, then fed a functional flop's scan input, and sign-off's
       equivalence check left its next state undecided (run equiv-01).
     - medium
     - The stitch keeps each group's two flops together in one chain,
       the first flop first, without changing chain lengths or ends, and
       stops on a group split over two chains. The spare check holds
       each group's first flop to its second flop's scan input.
     - sign-off's equivalence check on the placed layouts (run
       equiv-01), the spare check on the final layouts, and ``make
       check-spares-chain-fault``, which stitches a functional flop
       between ``spare_3_1``'s flops, with both grades' sign-off (run
       signoff-17)
     - closed: sign-off proves every register of both grades, the spare
       check fails on signoff-16's 813.8 ps layout and on the planted
       fault, and passes on both final layouts (run signoff-17)

10. Clock tree review
=====================

The plan for release 1.5, a clock tree planned from its sinks and spare
reach over the SRAM channels (architecture plan, section 12), was read
against the requirements, the flow's tree, spare and repair scripts, the
router's description of its tree builder and repair, and the run records
of release 1.4. The table below gives the faults found and fixed in the
plan, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 24 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - T1
     - Release 1.4's spare check already read 15.2 and 15.3 um at the
       clock gates, and the 20 um grid's geometry gives about 15.6 um,
       so a 15 um reach over every logic cell cannot be met. Channel
       groups placed only where held logic lies would also miss the
       weight-fetch registers and tree buffers at the north ends of the
       weight channels, about 90 um from a group.
     - high
     - The bound stays 16 um. Channel groups are placed along each
       channel so that every row of it lies within reach, three or four
       along each weight channel and two in the grid pair's channel, and
       the check holds every logic cell, channels included.
     - the spare check on both grades' placed and final layouts with
       channel cells held, and ``make check-spares-channel-fault``,
       which removes group ``spare_ch1_0``
     - closed: every logic cell within 14.8 and 14.7 um of a spare of
       each kind, 14.0 and 14.0 um in the channels, and the check fails
       without ``spare_ch1_0`` in both grades (run signoff-17, CI)
   * - T2
     - The 1.647 mW clock target is itself one build, and builds of one
       design moved the tree alone by up to 0.19 mW. Even a tree at that
       figure would leave the 904 ps grade's standard cells at 12.904 mW,
       so one build cannot show that a goal is met with margin.
     - high
     - Release 1.4's tree and the new one are each built over three
       placement seeds per grade through the ECO stage, and every build's
       standard-cell and clock-network power is recorded. The goals are
       release 1.3's bounds less 0.19 mW, 12.98 and 15.07 mW.
     - run seeds-01, the goals on release 1.4's layouts (run goals-01),
       and both grades' sign-off with the goals (run signoff-17)
     - closed: standard cells 12.898 and 14.758 mW in sign-off, within the
       goals, the goals fail on release 1.4's 13.162 and 15.159 mW, and
       the seeds' spread is recorded (runs seeds-01, goals-01 and
       signoff-17)
   * - T3
     - The router's setup repair also changes the clock tree on a miss
       under 4% of the period, and it runs after the tree in the repair,
       global-route and ECO stages. Leaf sizes bounded at the builder
       need not reach sign-off.
     - medium
     - The tree is reported after the builder and on the final netlist,
       and the source of the large buffers is found first.
     - the tree reports of both grades at both points (runs tree-01 and
       signoff-17)
     - closed: in release 1.4 and 1.5 repair after the tree added,
       removed and resized no tree cell, and the x12 buffers came from the
       builder's leaves (run tree-01, tree reports of run signoff-17)
   * - T4
     - A spare gate made a leaf would put its two flops about 28 ps late
       at SS and 14 ps at FF, which costs hold on the scan link into each
       spare flop, the binding hold path at +9.4 ps, and setup to a spare
       flop that a later ECO takes.
     - medium
     - The builder balances through every gate, the spare gates
       included, and no gate is made a leaf.
     - the tree report's arrival at the spare flops against the mean,
       and both grades' hold goal (run signoff-17)
     - closed: the spare flops arrive within -12.1 to +9.0 ps of the
       register mean at 904 ps and -9.2 to +3.1 ps at 813.8 ps, and hold at FF is
       +11.2 and +11.2 ps in sign-off (run signoff-17)
   * - T5
     - The hold cells that a tighter skew bound might save are worth about
       0.05 mW, while a larger miss after the tree cost spare-01 0.40 mW
       at 813.8 ps, more than the cut that the 15.07 mW goal needs.
     - medium
     - The bound stays 30 ps, and a tighter bound would be judged only by
       the standard cells' total after the ECO stage.
     - none, because no tighter bound was tried
     - closed without a run: the bound is 30 ps in both grades

11. Area recovery review
========================

The plan for release 1.6, area recovery of both grades to at most 54.00%
of the L (architecture plan, section 13), was read against the
requirements and release 1.5's records. The table below gives the faults
found and fixed in the plan, each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 24 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - A1
     - A lower setup margin in repair could leave the routed worst slack
       at a few ps. The ECO stage repairs only below 0 ps, Vt recovery's
       floor follows the worst slack down, and sign-off held setup only
       at 0, so such a build would sign off with nothing failing.
     - high
     - Each level's configuration has a goal ``setup_slack_ns`` of at
       least 0.015, and every lever is judged on the recovered database.
     - the goal with its bound raised to 0.025 ns on release 1.5's
       813.8 ps layout (run checks-01), and both grades' sign-off with
       it (run signoff-18)
     - closed: the raised goal fails at 20.0 ps, and sign-off reads
       +24.3 and +22.0 ps with the goal (run signoff-18)
   * - A2
     - One chain link moved the 813.8 ps grade from 54.95% to 55.13%,
       and one seed built 407 tree buffers against 287, so a released
       build just under 54.00% need not repeat.
     - high
     - The released commit is built over the three placement seeds of
       run seeds-01 in each grade through Vt recovery, and every build
       must be at most 54.00%.
     - run seeds-02, six builds with the floorplan check's routed figure
     - closed: every build within 52.93% to 53.64% of the L, with setup
       at least +19.2 ps and hold at least +9.9 ps (run seeds-02)
   * - A3
     - A saving in synthesis or repair margin shows at placement, but the
       tree, repair and the ECO stage add area back, and the standard
       cells' power includes the tree, which placement lacks.
     - medium
     - Each lever is judged on both grades' recovered databases with
       sign-off's setup, hold and power and the routed utilization.
       Placement figures stay in the area table as diagnosis.
     - run area-02, a build through Vt recovery and sign-off's power and
       slack for each lever and grade
     - closed: every lever of run area-02 has its routed figures
   * - A4
     - The placed verdict held placed area plus a 110 um2 allowance to
       at least 54%, while the growth after placement was 116 and
       159 um2, and both stages and grades shared one pending key.
     - high
     - The floorplan check holds ``utilization_placed_LEVEL`` (with the
       grade's growth after placement from its area table) and
       ``utilization_routed_LEVEL`` to at most 54.00%. The former lower
       bound is printed as a note only.
     - each item on release 1.5's layouts (run checks-01), and on a copy
       of each layout with every scan flop at x4, placed in CI for both
       grades and final in ``make signoff``
     - closed: all four items fail on release 1.5's layouts and on the
       planted faults, and pass on release 1.6 (run signoff-18)
   * - A5
     - In this kit each drive strength has its own width, so a resize on
       the routed database saves nothing unless it changes the footprint,
       which then needs routing again, and downsizing beside Vt recovery
       spends the slack that recovery needs.
     - medium
     - Every lever that sizes runs before detailed routing and before Vt
       recovery. None resizes the routed database, and each is judged on
       the recovered Vt mix.
     - the recovered Vt mix of every build of run area-02, and sign-off's
       DRC and LVS on the released build (run signoff-18)
     - closed: SLVT after recovery 0.57% and 3.57% in the released
       build and at most 8.07% over every build of run area-02, DRC and
       LVS clean (run signoff-18)

12. Reset edge and lane count review
====================================

Release 1.7 mends a configuration beat written at the first reset edge
and sets ``LANES`` to the planned 4, with the outline sized again. The
table below gives the faults, each with the test or run that covers it.
Row R4 is a gap in the tests found after the release, and its fix adds
tests only.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 24 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - A configuration beat taken at the first edge that samples
       ``rst_n`` low loads ``in_write``, whose write enable had no reset
       term, so the bank inactive at that edge takes the word and later
       slots read it, where the interface specification drops the beat.
       No run offered a beat at that edge.
     - high
     - The write enable waits for the input unit to leave reset. The
       testbench's EDGE event offers a beat at the first reset edge.
     - case ``edge``, runs ``+test=edge``, ``+seed=5`` and ``+hold=300``
       (run edge-01), in every sign-off bench and netlist simulation
     - closed: the case fails on release 1.6's RTL and passes on
       release 1.7's (runs edge-01, signoff-19)
   * - R2
     - ``LANES`` = 5 adds about 4,400 cells and their power in each of
       the chip's sixteen engines for one cycle of PRB latency that the
       bound of 36 does not need, where the requirements plan four lanes
       and rule out logic added to reach a size.
     - medium
     - ``LANES`` = 4, latency 32 cycles, rate unchanged. The outline is
       sized again at 54% from the four-lane routed area, stopped at 521
       rows by the weight row's 8 um channels, and the layout checks take
       release 1.7 as their reference.
     - run outline-01; both grades' sign-off and views (run signoff-19)
     - open in part: the weight row leaves utilization at 53.15% and
       53.43%, under 54% (runs outline-01, signoff-19)
   * - R3
     - Sign-off takes at most twelve runs in the design file, and the
       edge case's three runs made fifteen, so the design check failed.
     - medium
     - The seed variants of stalls, reset and extremes run as a second
       bench of the same top, which counts for coverage and mutants.
     - ``make verify`` and sign-off's design, bench, coverage and mutants
       checks (runs edge-01, signoff-19)
     - closed: those runs no longer run in the netlist simulations or at
       a release
   * - R4
     - The testbench ran at four lanes only, where every lane cycle holds
       one antenna. A one-line fault in the weight fetch's row table,
       which reads the first antenna of a lane cycle from the wrong row,
       then changes nothing, and passed every CI step, while the datasheet
       allows three to five lanes.
     - medium
     - ``make check-lanes`` runs the testbench's fifteen runs on the RTL
       at three and five lanes; ``make check-lanes-fault`` plants the
       fault. No RTL change.
     - ``make check-lanes`` and ``check-lanes-fault`` in CI (run
       lanes-01)
     - closed for the bench: every run passes at three and five lanes,
       and every run at three fails with the fault. Coverage and mutants
       stay at four lanes (verification plan, section 4)
