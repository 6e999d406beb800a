.. ==========================================================================
.. spare_01.rst : power of the spare groups, and what recovered it
.. ==========================================================================

###############################################
Runs spare-01 and spare-02: the spares' power
###############################################

1. Run spare-01
===============

Both grades were built with the spare groups of release 1.4 and nothing
else of it: no decap (both decap fractions set to 0 on make's command
line), the ECO stage's hold target at 8 ps and Vt recovery's hold floor at
9 ps, as in release 1.3. The RTL already had the second skid entry's keep
arm removed. In this first version each group's clock gate had its enable
tied low, and a group held 17 cells: 28 groups and 476 cells in each
grade. Sign-off measured the power with ``--only power,goals`` at 904 ps
and ``--only power`` at 813.8 ps, and the timing groups at 904 ps.

The table below gives the figures against release 1.3's (run signoff-13)
and the standard cells' goal.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - fhtx
     - fhtx_1229
     - Release 1.3
   * - ``power_mw``
     - 67.751
     - 75.998
     - 67.447, 75.593
   * - standard cells (mW)
     - 13.170
     - 15.436
     - 12.865, 15.032
   * - goal on the standard cells (mW)
     - at most 13.173
     - at most 15.264
     -
   * - hold cells in the final netlist
     - 1,566
     - 1,649
     - 1,225 at 813.8 ps

The spares themselves drew little: the 28 clock gates 10.5 and 11.7 uW,
every other spare cell under 0.1 uW together. At 813.8 ps the rise of
0.40 mW came from the rest of the build: the flops +0.18 mW, with 531
scan flops of size x2 and 237 of size x4 after repair against 53 and 57
in release 1.3, the clock gates +0.08 mW, the logic +0.17 mW and the hold
cells, 424 more, while the tree took 0.06 mW less. Setup at SS after the
tree was -64 ps against -30 ps in release 1.3, and repair sized up the
flops on those paths. A control build at 904 ps with release 1.3's RTL and
the spares gave 13.061 mW. A second control without spares failed in Vt
recovery (below) and gave no figure.

The timing groups failed the constrained check: 28 endpoints
unconstrained in each mode, each the scan input after a spare flop. The
timer reads a clock gate whose enable is tied low as closed in every mode,
so the spare flops had no clock (design review, E6).

::

    FAIL  constrained  17 of 19 items passed, 411 s
          fail endpoints/func: 28 endpoints are unconstrained:
          u_beam_path.u_dft.b_i[0][13]$_DFF_P_/SI, ...

2. Fixes
========

- **Spare gate.** The gate's enable comes from the group's second flop,
  whose data input is tied high by a tie-high cell, the group's 18th
  cell. The flop closes the gate at its first clock edge.
- **Hold repair.** The first build with the ECO stage's target of 10 ps
  added 886 hold buffers on the scan links to mend 3 ends, because the
  router's hold repair also pads ends that already meet the margin
  (design review, E7). Every hold repair now takes only the ends that
  miss, and may use the kit's delay cells, which give more delay for less
  input capacitance than a buffer.
- **Flop sizes.** Repair sizes no scan flop above x2. An x4 flop drew
  about 4 uW against 0.9 uW for an x1, because its larger clock pin
  switches on every edge, where a buffer behind an x1 switches only with
  the data.
- **Vt recovery.** The stage stopped in two builds with hold 0.05 and
  0.6 ps under its floor, or with two new limit faults, and no setup path
  to take a swap back from. A register of another Vt loads its clock leaf
  differently, and a weaker driver can break a slew limit. The stage now
  takes back the swaps on the leaves and nets of a failing hold path and
  the drivers of failing pins.

3. Run spare-02
===============

Both grades were built with all of release 1.4 so far: the fixed spares,
the decap, the hold target of 10 ps, Vt recovery's floor of 11 ps and the
fixes above. The table below gives sign-off's power.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - fhtx
     - fhtx_1229
   * - ``power_mw``
     - 67.742
     - 75.720
   * - standard cells (mW), goal
     - 13.162, at most 13.173
     - 15.157, at most 15.264
   * - hold cells in the final netlist
     - 497
     - 543
   * - clock tree (mW)
     - 1.723
     - 2.012

At 904 ps the hold cells took 0.09 mW less than in the build before, but
the tree took 0.17 mW more: it held 123 buffers of size x12 against 75,
from the same settings. Builds of this block differ by that much in the
tree alone, which is the main reason the standard cells' goal at 904 ps is
met by so little.

Sign-off's timing at 904 ps read hold at +7.9 ps, under the goal of 9 ps,
on the port path from ``lm_data[116]``, which the flow's last stage gave
+4.9 ps and its ECO stage +10.2 ps. The port budgets count from the mean
clock arrival, which the SDC takes from the tree when it is read, and the
flow read it before the extracted parasitics. Read again on extracted
wires, the arrival moved by 4 ps, and the ECO stage then sees the miss.
Every stage that times extracted wires now reads the SDC again after them
(design review, E8).

4. Run spare-03
===============

Both grades were built again with the SDC read after the parasitics. At
904 ps the whole ``make signoff`` ran in the working tree, and at 813.8 ps
sign-off's timing, power and goals. Every check passed but the hold goal:

::

    fhtx       fail hold_slack_ns: 0.008946 (at least 0.009)
               worst: scan_in[3] -> u_lanes.g_lane[1].u_cmul.re_a[27]  +8.9 ps
    fhtx_1229  fail hold_slack_ns: 0.008849 (at least 0.009)
               worst: u_weight_fetch.rd_addr_q[5] -> u_bank_b.g_macro[0].u_ram  +8.8 ps

The flow read +10.1 ps on both layouts, so sign-off read hold up to 1.2 ps
under the flow. In each grade only one end was under 9 ps in sign-off,
and the flow counted 62 and 17 ends under 11 ps after the ECO stage. The
ECO stage's hold target rose to 11 ps and Vt recovery's floor to 12 ps,
which repairs those ends with a few delay cells and leaves the tree and
every stage before the ECO as they were. The standard cells took 13.160
and 15.157 mW, and setup at SS was +21.8 and +19.6 ps.
