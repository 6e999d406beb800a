.. ==========================================================================
.. release.rst : release notes of fhtx 1.2
.. ==========================================================================

########################
fhtx release notes, 1.2
########################

1. Block
========

fhtx is the Vihuela-FHTX transmit precoding and beamspace compression
engine: one flat hardened ASAP7 block with eight SRAM macros, an L-shaped
outline of 216.27 x 144.18 um with the notch at the northeast, full scan in
16 chains and clock gating. Release 1.2 has two speed grades that drop into
the same place of the chip: the level ``fhtx`` at 1105.92 MHz (904 ps) and
the level ``fhtx_1229`` at 1228.8 MHz (813.8 ps).

Release 1.2 is commit b27b9bc on main. Both grades' layouts, sign-offs and
views come from a clean checkout of that commit with an empty build folder,
run signoff-12, whose record is runs/signoff_12.rst. The commits after it on
main add only documents and run records. Release 1.1 is commit 3579330
(run signoff-11) and release 1.0 commit 48a931b (run signoff-09); the 904 ps
grade of release 1.2 is release 1.1's layout byte for byte.

2. Changes from 1.1
===================

The 904 ps grade is unchanged: run signoff-12 rebuilt its synthesized
netlist, routed DEF, final netlist, SPEF, GDS and every view byte for byte
as run signoff-11 had them, and sign-off's figures are the same. The
changes add the second grade, as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Point of 1.1
     - Change in 1.2
     - Result (run signoff-12)
   * - One grade, at 904 ps.
     - A second level, ``fhtx_1229``, with its own design file (813.8 ps),
       sign-off configuration, build folder and views. ``LEVEL`` picks the
       grade in every make target, and ``make signoff-all`` and ``make
       views-all`` run both.
     - SIGNOFF PASS for both levels, every own check passing on each
   * - The RTL was closed at 904 ps only.
     - The released RTL was synthesized and placed at 813.8 ps first (run
       grade-01). No unit was more than 30 ps short, so the RTL is
       unchanged and both grades elaborate to it.
     - setup +20.0 ps at SS and hold +9.5 ps at FF at 813.8 ps
   * - The clock pin moved to the mean x of each placement's flops.
     - The 1228.8 MHz grade keeps the 904 ps grade's clock pin, and an own
       check compares the grades' abstracts (size, pins) and layouts
       (die, pins, macro places), seen to fail on a moved pin.
     - abstracts and layouts equal; the check fails on ``lm_data[0]``
       moved by 0.144 um
   * - The SDC held the period at 904 ps.
     - The SDC takes the period of the level's design file.
     - the 904 ps grade's constraints and views unchanged
   * - The integration notes derated ``fhtx_*/fhtx``, and said in one
       section that the budgets count from the mean clock arrival and in
       another from the clock edge at the pin.
     - The notes name each grade's libraries, state the one reference
       that sign-off uses (the mean arrival), and give both grades' clock
       arrivals and port paths.
     - the notes' derates tried on both grades' views (``make
       views-derate``)
   * - CI built one level.
     - CI also runs the 1228.8 MHz grade's bench, synthesis, placement,
       floorplan check, equivalence and early sign-off, and the drop-in
       check of both placed layouts.
     - 22 steps passed from a clean checkout of b27b9bc in 896 s, beside
       run signoff-12

3. Signed off
=============

The whole sign-off gives SIGNOFF PASS with ``--record`` for each level in
modes ``func`` and ``shift`` at SS, TT and FF, and every own check passes on
each final netlist and DEF. The table below gives the main figures of run
signoff-12.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - ``fhtx``, 904 ps
     - ``fhtx_1229``, 813.8 ps
   * - setup slack, func at SS
     - at least 0
     - +21.0 ps
     - +20.0 ps
   * - hold slack at FF, both modes
     - at least 0
     - +9.1 ps
     - +9.5 ps
   * - static IR drop, VDD and VSS
     - at most 3%
     - 0.61% and 0.73%
     - 0.75% and 0.88%
   * - die area (bounding box of the L)
     - at most 31,600 um2
     - 31,182 um2
     - 31,182 um2
   * - utilization over the L, routed
     - 54% (``fhtx``), reported (``fhtx_1229``)
     - 54.27%
     - 54.78%
   * - SLVT and RVT after recovery
     - at most 32%, at least 30%
     - 3.52% and 72.37%
     - 6.91% and 62.75%
   * - cell leakage at TT, before and after recovery
     - reported
     - 45.9 and 20.4 uW
     - 67.3 and 36.1 uW
   * - power at TT on the workload
     - reported
     - 78.8 mW
     - 88.1 mW
   * - router markers
     - none
     - 0
     - 0
   * - throughput and PRB latency
     - at least 92 per us, at most 36
     - 132.86 per us, 31 cycles
     - 147.59 per us, 31 cycles

4. Listed misses and weaknesses
===============================

No item of the sign-off or of the own checks fails in either grade, and the
pending list is empty. The points below are weaker than the figures above
suggest.

- Hold at FF is 9.1 ps (904 ps) and 9.5 ps (813.8 ps) in sign-off, against
  the ECO stage's target of 8 ps, which allows for the 4 to 6 ps that flat
  timing at a top may lose. That loss is taken from the sign-off notes, not
  measured: no flat timing of a top was run.
- The 1228.8 MHz grade fills 54.78% of the L, above the 54% of the
  requirements, because it takes the 904 ps grade's outline to drop into
  its place. The floorplan check holds it to at least 54% and does not ask
  for the tallest outline at that figure, as it does for the 904 ps grade.
- Vt recovery leaves the 1228.8 MHz grade 15 to 30 ps of setup on its
  ports at SS (``lm_ready`` +28.1 ps, ``fh_ready`` +20.1 ps in the flow's
  own timing), against 64.5 ps on ``lm_ready`` before recovery.
- The grades share one RTL, so a fault in it is in both; the bench,
  coverage and mutants ran on each grade's elaboration, which are the
  same, at each grade's period.
- The SRAMs have typical-only timing views, so SRAM paths, the SRAMs' power
  and the IR drop near them are estimates at every corner.
- The views' tolerance rests on each table growing or falling steadily
  between index points, which the comparison checks at the index points
  only. It spans the slew axes' index cells, 2 to 24 ps, while the largest
  difference found is 2.0 ps, so an arc wrong by less than its tolerance
  passes. A tighter tolerance from the interpolation error alone fails
  figures where the view's own entries differ from the block, by up to
  1.7 ps with the same slews on both sides (run views-03); the views are
  no more exact than that.
- The top must derate the view's cell by 0.95 and 1.05 (integration notes,
  section 8): the clock-to-output arcs hold no on-chip variation, and an
  underated view reads about 12 ps of hold that the block does not have.
- Two mutants survive in each grade's run (29 of 30 and 19 of 20 killed),
  both explained in the verification plan as unobservable at the ports.
- The LEF abstract is a rectangle with the notch obstructed on every layer
  but an M6 strip in front of the framer pins, not a true cut-out.

5. Views
========

``make views`` builds a grade's hand-off views from the routed files of its
layout (``make route`` or ``make signoff`` first), reads each one back, and
compares each timing view with the routed block: GDS, LEF abstract, Liberty
in ``func`` at SS, FF and TT and in ``shift`` at SS and FF, the routed
netlist, SPEF for each corner and the SDC of each mode. It also sees the
comparison fail on a copy of a view with two moved arcs, and ``make
views-fault`` sees the readback fail on a broken SPEF. The 904 ps grade's
views are in ``build/views`` with names ``fhtx*``, and the 1228.8 MHz
grade's in ``build/fhtx_1229/views`` with names and library names
``fhtx_1229*``. ``make views-all`` builds both, runs the drop-in check and
tries the integration notes' derates on both. The integration notes
describe the views, pins, budgets and clocking.

6. Not run
==========

- No top-level flat timing: the views are compared with the block alone,
  in a top that holds nothing else.
- No SRAM layout, model or timing beyond the kit's abstracts and typical
  views; the LVS check traces metal to the SRAMs' pins only, and the kit
  has no antenna rules.
- No dynamic IR drop and no glitch power; the power figure comes from a
  simulation without cell delays.
- The LEF carries no antenna information.
- The TT view, meant for power, carries the block's leakage but no
  internal or switching power, and is not compared with the block.
- No RTL variant for the 1228.8 MHz grade, such as the extra DFT stage of
  the plan, was written or tried, because run grade-01 closed the released
  RTL at 813.8 ps; no earlier clock tap for the port registers was tried
  either.
