.. ==========================================================================
.. route_04.rst : recovered database of five lanes and its sign-off
.. ==========================================================================

############################################
Run route-04: recovered layout and sign-off
############################################

1. Run
======

The stages after placement ran again from the placed database of run
place-lanes with the recovery of run route-03, the clock tree's skew bound
given through the router's hook, and every timed stage on extracted wires
read back from its SPEF. The table below gives the run time of each stage,
with 4 threads for the tree, repair, recovery and final stages and 8 for
the others.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Seconds
   * - 9_cts
     - 18
   * - 10_repair
     - 44
   * - 11_groute
     - 26
   * - 12_droute
     - 15
   * - 13_fill
     - 4
   * - 14_eco
     - 6
   * - 15_vt_recover
     - 471
   * - 16_final
     - 9
   * - 17_gds
     - 62

2. Figures
==========

The table below gives the flow's figures of each stage, the worst over
modes ``func`` and ``shift`` at SS and FF. Setup is at SS and hold at FF
in every row. The markers are the router's, all on the framer pins at the
notch edge (run route-01).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 12 12 12 13

   * - Stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - markers
     - cells
     - area um2
   * - 9_cts
     - -55.0
     - -1,597.5
     - -20.3
     -
     -
     - 26,774
     - 4,148.9
   * - 10_repair
     - 28.6
     - 0
     - 9.6
     -
     -
     - 27,159
     - 4,180.2
   * - 11_groute
     - 27.2
     - 0
     - 10.1
     - 0
     -
     - 27,685
     - 4,219.3
   * - 12_droute
     - 35.4
     - 0
     - 7.6
     -
     - 138
     - 27,685
     - 4,219.3
   * - 14_eco
     - 35.4
     - 0
     - 7.6
     -
     -
     - 27,685
     - 4,219.3
   * - 15_vt_recover
     - 15.4
     - 0
     - 6.5
     -
     -
     - 27,685
     - 4,219.3

The ECO stage found every scene met and passed the routed database on.
Fill added 504,087 filler cells. The table below gives the Vt mix and the
leakage at TT before and after recovery.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 14_eco
     - 15_vt_recover
   * - SLVT cells
     - 4,031 (14.56%)
     - 1,025 (3.70%)
   * - LVT cells
     - 9,729 (35.14%)
     - 7,469 (26.98%)
   * - RVT cells
     - 13,925 (50.30%)
     - 19,191 (69.32%)
   * - cell leakage
     - 49.18 uW
     - 22.34 uW
   * - SRAM leakage
     - 1,031.2 uW
     - 1,031.2 uW

The own clock check gave a mean register arrival of 189.5 ps at SS and
114.8 ps at FF, a spread of 14.2 and 12.1 ps over 4,034 registers, the
SRAMs between 190.8 and 193.4 ps at SS, and every port register within
6.7 ps of the mean.

3. Sign-off
===========

``signoff run signoff/fhtx.toml --only slack,electrical`` passed on the
final DEF with 36 of 36 slack items and 13 of 13 electrical items. The
lines below are from its report.

::

    setup/func/SS  0.01847 ns (at least 0), u_beam_path.u_dft.h_q[1][10]$_DFF_P_/QN
                   to u_beam_path.u_dft.b_i[3][0]$_DFF_P_/D
    hold/func/FF   0.004669 ns (at least 0), lm_data[13] to u_input.in_data[13]$_DFF_P_/D
    hold/shift/FF  0.004669 ns (at least 0), lm_data[13] to u_input.in_data[13]$_DFF_P_/D
    slew/func/SS   0 pins over; worst u_weight_fetch.lane_w[40]$_DFF_P_/D 0.259 ns (at most 0.32)
    capacitance/func/FF 0 pins over; worst _29088_/Y 9.309 fF (at most 23.04)
    note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates:
          the timing views are typical only

The table below compares the flow's own figures on the final database with
sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - flow
     - sign-off
   * - setup WNS at SS, func
     - 15.4 ps
     - 18.5 ps
   * - hold WNS at FF, func
     - 6.5 ps
     - 4.7 ps
   * - hold WNS at SS, func
     - 24.8 ps
     - 19.3 ps
   * - setup WNS at SS, shift
     - 4,890.1 ps
     - 4,913.3 ps

Sign-off reads hold up to 5.5 ps worse than the flow, which the hold margin
of 10 ps in repair covers. Setup reads 3 ps better.

A second run of ``routing``, ``clocks``, ``drc`` and ``lvs`` passed on
the same DEF and GDS. The GDS holds every cell and wire of the database,
the router's 138 markers are not seen by the routing check, and the deck
ran on 77 of the 384 windows of the die:

::

    rules        0 violations
    opens        0 of 32027 signal nets open
    gds/wires    0 wires, vias or pins of the database are missing from the GDS
    gds/cells    0 cells differ between the GDS and the database
    deck         ran 258 rules
    note: 58991 markers lie in 15 rules that stock blocks break too, and are not judged
    wells        0 n-wells reach no tap (fill every row)
    port_skew/func/SS/clk 0.007066 ns (at most 0.0452); 0 of 375 port registers over

The stages were then run once more from the same scripts. The final DEF,
netlist, SPEF and database came out the same bit for bit. The GDS is now
written without timestamps, after which two streams of the same DEF were
the same file, and ``drc`` and ``lvs`` passed again on it.

4. Not checked
==============

Power, IR drop, the grid, antennas and the function and logic checks of
sign-off were not run on this database. The SRAMs are black boxes in the
GDS, and paths into and out of them rest on their typical-only views, so
their timing is an estimate.
