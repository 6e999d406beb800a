.. ==========================================================================
.. route_02.rst : first routed run of five lanes and its sign-off
.. ==========================================================================

#########################################
Run route-02: five lanes to GDS
#########################################

1. Run
======

The stages after placement ran from the placed database of run
place-lanes (``LANES`` = 5, 26,540 placed cells) to the final DEF and GDS,
with 4 threads for the tree, repair, recovery and final stages and 8 for
global routing, detailed routing, fill and the ECO stage. The table below
gives the run time of each stage.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Seconds
   * - 9_cts
     - 17
   * - 10_repair
     - 44
   * - 11_groute
     - 25
   * - 12_droute
     - 12
   * - 13_fill
     - 4
   * - 14_eco
     - 7
   * - 15_vt_recover
     - 207
   * - 16_final
     - 13
   * - 17_gds
     - 59

2. Figures
==========

The table below gives the figures of each stage, the worst over modes
``func`` and ``shift`` at SS and FF. Slacks from stage 12_droute on are
read on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 12 12 14

   * - Stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - markers
     - area um2
   * - 9_cts
     - -55.0
     - -1,597.5
     - -20.3
     -
     -
     - 4,148.9
   * - 10_repair
     - 28.6
     - 0
     - 9.6
     -
     -
     - 4,180.2
   * - 11_groute
     - 27.2
     - 0
     - 10.1
     - 0
     -
     - 4,219.3
   * - 12_droute
     - 35.4
     - 0
     - 7.6
     -
     - 138
     - 4,219.3
   * - 15_vt_recover
     - 15.7
     - 0
     - 7.6
     -
     -
     - 4,219.3

The 138 markers are those of run route-01, all on the framer pins at the
notch edge. The ECO stage found every scene met and changed nothing.

3. Sign-off
===========

``signoff run signoff/fhtx.toml --only slack,electrical`` passed on the
final DEF, and a second run of ``routing``, ``clocks`` and ``placement``
passed too. The routing check found no marker, open or short, so the 138
markers of the router are not seen by sign-off. The lines below are from
the reports.

::

    setup/func/SS   0.025892 ns, u_lane_sum.g_second.g_antenna[7].y_i[0]$_DFF_P_/QN
                    to u_beam_path.u_dft.g_q[0][13]$_DFF_P_/D
    hold/func/FF    0.003962 ns, scan_in[0] to u_weight_fetch.lane_w[94]$_DFF_P_/SI
    slew/func/SS    0 pins over; worst u_weight_fetch.lane_w[40]$_DFF_P_/D 0.2594 ns (at most 0.32)
    rules           0 violations
    port_skew/func/SS/clk 0.0070963 ns (at most 0.0452); 0 of 375 port registers over
    slew/func/TT    27.343 ps (at most 60)

The table below compares the flow's own figures on the final database
with sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - flow
     - sign-off
   * - setup WNS at SS
     - 15.7 ps
     - 25.9 ps
   * - hold WNS at FF
     - 7.6 ps
     - 4.0 ps
   * - clock latency at SS
     - 189.5 ps
     - 189.8 ps
   * - clock skew at SS
     - 14.2 ps
     - 14.4 ps

Sign-off reads hold 3.6 ps worse than the flow, so the hold margin of the
repair (10 ps) is kept.

4. Vt recovery
==============

This run recovered Vt by a search by halves over the candidates ranked by
slack. It swapped only 887 SLVT and 618 LVT cells, because a head of the
list that reached into one long path failed as a whole. SLVT fell from
14.56% to 11.36% of the cells and the leakage of the cells at TT from 49.2
to 42.0 uW. Run route-03 replaces it with swaps judged one cell at a time.

5. Not checked
==============

Only the checks named above were run. DRC, LVS, power, IR drop and the
function checks of sign-off were not run on this layout.
