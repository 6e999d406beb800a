.. ==========================================================================
.. place_lanes.rst : lane count set from the placed cell count
.. ==========================================================================

##################################
Run place-lanes: setting LANES
##################################

1. Run
======

The figures at ``LANES`` = 4 are those of run place-outline. The RTL at
``LANES`` = 5 was then synthesized and placed on the same outline with the
layout stages of commit e2b401a. Both runs used 4 threads, the SDC in mode
``func``, ideal clocks, 5% derates and 27 ps of setup uncertainty at SS.

The table below compares the two runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``LANES`` 4
     - ``LANES`` 5
   * - synthesized cells
     - 20,419
     - 24,824
   * - placed cells
     - 22,243
     - 26,540
   * - placed cell area
     - 3,481 um2
     - 4,090 um2
   * - utilization over the L
     - 43.4%
     - 45.5%
   * - setup WNS at SS
     - -47.1 ps
     - -36.4 ps
   * - setup TNS at SS
     - -143.7 ps
     - -617.3 ps
   * - PRB latency in the bench
     - 32 cycles
     - 31 cycles

2. Decision
===========

Five lanes come nearest the planned 50,000 placed cells, so ``LANES`` is 5.
The count stays far from the plan, and the datasheet's size section gives the
corrected size and its reason.

The placed WNS of -36.4 ps is within 5% of the period (-45 ps), so no path
was changed in the RTL. The worst paths run from the weight capture
registers of the fetch into the first product stage of lane 3, and from the
serializer into the first statistics stage:

::

    Startpoint: u_weight_fetch.lane_w[85]$_DFF_P_
    Endpoint: u_lanes.g_lane[3].u_cmul.re_a[11]$_DFF_P_
                                 -36.4   slack (VIOLATED)
    u_beam_path.u_stats.s1_sum[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  827.5  840.9  -13.4 (VIOLATED)

Each weight bit fans out to the Booth selectors of one multiplier, about 17
cells deep with the wire to lane 3.

The worst path into each unit, from the same placement, is listed below
(``place_units.rpt``). The DFT stage with the twiddle product, which design
review finding 6 expected to need about 1,450 ps in one stage, closes with
30.9 ps to spare after its split, and the squares of the statistics miss by
13.4 ps.

::

    u_input                          45.3 ps  lm_valid -> u_input.in_reread
    u_weight_fetch                   56.6 ps  u_input.next_beyond -> u_weight_fetch.rd_addr_q[15]
    u_lanes                         -36.4 ps  u_weight_fetch.lane_w[85] -> u_lanes.g_lane[3].u_cmul.re_a[11]
    u_lane_sum                       32.3 ps  u_lanes.prod_cycle[3] -> u_lane_sum.s_first_re[29]
    u_beam_path.u_dft                30.9 ps  u_beam_path.u_dft.h_q[1][35] -> u_beam_path.u_dft.b_i[7][1]
    u_beam_path.u_serializer        314.1 ps  out_index[2] -> out_buffer
    u_beam_path.u_stats             -13.4 ps  u_serializer.out_b_i[8] -> u_stats.s1_sum[13]
    u_beam_path.u_sorter             56.9 ps  u_stats.cand_power[3] -> u_sorter.power[1][29]
    u_beam_path.u_scaler             76.2 ps  u_stats.cand_power[3] -> u_scaler.copy_beam[0][2]
    u_beam_path.u_output            195.5 ps  fh_ready -> u_output.skid[1][57] Repair after the clock tree is expected
to close these, and the routed runs record whether it did.

3. Not checked
==============

Hold is not timed at placement, and the clock tree was not built in these
runs.
