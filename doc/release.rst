.. ==========================================================================
.. release.rst : release notes of fhtx 1.1
.. ==========================================================================

########################
fhtx release notes, 1.1
########################

1. Block
========

fhtx is the Vihuela-FHTX transmit precoding and beamspace compression
engine: one flat hardened ASAP7 block at 1105.92 MHz (904 ps) with eight
SRAM macros, an L-shaped outline of 216.27 x 144.18 um with the notch at the
northeast, full scan in 16 chains and clock gating.

Release 1.1 is commit 3579330 on main. Its layout, sign-off and views come
from a clean checkout of that commit with an empty build folder, run
signoff-11, whose record is runs/signoff_11.rst. The commits after it on
main add only documents and run records. Run signoff-10 had signed off
commit 4976dad, whose comparison of the views a review then found faults in
(design review table, section 6, C1 to C8); commit 3579330 fixes them. Release 1.0 is commit 48a931b
(run signoff-09, documents up to commit caf3202); it stays buildable from
that commit.

2. Changes from 1.0
===================

The RTL, the constraints and the layout are those of release 1.0: run
signoff-11 rebuilt the routed DEF, netlist and GDS byte for byte as run
signoff-09 had them, and sign-off's figures are the same. The changes are in
the views and in the router's markers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Point of 1.0
     - Change in 1.1
     - Result (run signoff-11)
   * - The timing views were read back, but their values were never
       compared with the block.
     - ``make views`` times each view in a one-instance top and the routed
       block flat, at SS and FF under each mode's SDC, and compares every
       port's setup, hold and clock-to-output within a tolerance taken from
       the view's own tables (integration notes, section 10), and sees the
       comparison fail on a copy of the fast view with two arcs moved by
       20 ps; unit tests of the comparison run in CI.
     - 1,888 figures, none over its tolerance; the largest difference is
       2.0 ps (``scan_en`` setup in ``shift`` at FF) against 8.3 ps; the
       moved arcs fail, by +20.0 ps against 4.9 ps and -18.9 ps against
       4.5 ps
   * - Timing views in mode ``func`` only; no view of the scan ports,
       ``scan_en`` or the shift budgets.
     - Views in mode ``shift`` at SS and FF, read back with their arcs and
       compared as the ``func`` views are.
     - 5 timing views, 33 readback items pass
   * - The router ended with 138 markers at the framer pins, and the
       route stage filtered them out.
     - The database's M6 obstruction over the notch stands back 72 nm in
       front of the framer pins; the route and ECO stages fail on any
       marker. A 64 nm gap was tried first and left 71 markers (run
       route-05, runs/route_05.rst).
     - 0 markers; the pins stay on the notch edge on M6, and the GDS has
       nothing in the notch
   * - The documents named the release by the tag ``v1.0`` alone, and no
       tag reached the repository (``git tag`` lists none).
     - The README, these notes and the integration notes name the run and
       the released commit by its hash.
     -

3. Signed off
=============

The whole sign-off gives SIGNOFF PASS with ``--record`` in modes ``func``
and ``shift`` at SS, TT and FF, and every own check passes on the final
netlist and DEF. The table below gives the main figures of run signoff-11,
which equal those of runs signoff-09 and signoff-10.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Run signoff-11
   * - setup slack, func at SS
     - at least 0
     - +21.0 ps
   * - hold slack at FF, both modes
     - at least 0
     - +9.1 ps
   * - static IR drop, VDD and VSS
     - at most 3%
     - 0.61% and 0.73%
   * - die area (bounding box of the L)
     - at most 31,600 um2
     - 31,182 um2
   * - utilization over the L, routed
     - 54%
     - 54.27%
   * - SLVT and RVT after recovery
     - at most 32%, at least 30%
     - 3.52% and 72.37%
   * - cell leakage at TT, before and after recovery
     - reported
     - 45.9 and 20.4 uW
   * - router markers
     - none
     - 0
   * - throughput and PRB latency
     - at least 92 per us, at most 36
     - 132.86 per us, 31 cycles

4. Listed misses and weaknesses
===============================

No item of the sign-off or of the own checks fails, and the pending list is
empty. The points below are weaker than the figures above suggest.

- Hold at FF is 9.1 ps in sign-off, against the ECO stage's target of 8 ps,
  which allows for the 4 to 6 ps that flat timing at a top may lose. That
  loss is taken from the sign-off notes, not measured: no flat timing of a
  top was run.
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
- Two mutants survive (29 of 30 and 19 of 20 killed), both explained in
  the verification plan as unobservable at the ports.
- The LEF abstract is a rectangle with the notch obstructed on every layer
  but an M6 strip in front of the framer pins, not a true cut-out.

5. Views
========

``make views`` builds the hand-off views into ``build/views`` from the
routed files of the layout (``make route`` or ``make signoff`` first), reads
each one back, and compares each timing view with the routed block: GDS,
LEF abstract, Liberty in ``func`` at SS, FF and TT and in ``shift`` at SS
and FF, the routed netlist, SPEF for each corner and the SDC of each mode.
``make views`` also sees the comparison fail on a copy of a view with two
moved arcs, and ``make views-fault`` sees the readback fail on a broken
SPEF. The
integration notes describe the views, pins, budgets and clocking.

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
