.. ==========================================================================
.. power_00.rst : power breakdown of release 1.2, both grades
.. ==========================================================================

############################################
Run power-00: power breakdown of release 1.2
############################################

1. Run
======

The power of release 1.2 (commit b27b9bc, run signoff-12) was broken down
for both grades to rank the levers of the power recovery. The figures are
sign-off's own: the workload of the bench (28,765 cycles) at TT in mode
``func``, with the activity of every pin from a simulation of the final
netlist without cell delays. ``scripts/power_breakdown.py`` read, for each
grade, the power folder of run signoff-12 (``instances.tsv`` and the
macros' Liberty), its ``report.json`` and activity file, the final netlist
and the level's limits, in about 10 s:

::

    make power-breakdown LEVEL=fhtx POWER_DIR=REL/signoff/power \
        POWER_REPORT=REL/signoff/report.json POWER_NETLIST=REL/pnr/final.v
    make power-breakdown LEVEL=fhtx_1229 POWER_DIR=REL/fhtx_1229/signoff/power \
        POWER_REPORT=REL/fhtx_1229/signoff/report.json \
        POWER_NETLIST=REL/fhtx_1229/pnr/final.v

``REL`` is the build folder of run signoff-12. The script fails when its
rows miss sign-off's total or the standard cells by more than 0.1%, when a
row cannot be read or matched to the netlist, or when a cell stays
unclassified. ``make power-test`` plants eight such faults in a small
netlist of ``tests/power`` and sees each fail.

2. Classification
=================

Sign-off takes the registers (4,026 flops and the eight macros) as
sequential, every other cell that drives a clock net (the tree buffers and
the 33 clock gates) as clock, and the rest as combinational. It adds the
limits' ``power.macro_mw`` (40.0 mW for ``fhtx``, 44.48 mW for
``fhtx_1229``) to the macros. The script follows the clock from ``clk``
through every cell but flops and macros, and this rule gives sign-off's
four groups back to within 1e-12 mW in both grades.

Flops and clock gates carry their unit in their names. The tree buffers
form the unit clock tree. Every other cell takes the unit to which most of
the registers, macro pins and ports of its forward cone belong. No cell
was left unattributed. The kinds follow the names that the layout stages
give: ``clkbuf_*`` (tree), ``rebuffer*`` (timing repair of global
placement and of the repair stage), ``remap*`` (logic rebuilt by timing
repair), ``hold*`` (hold repair), ``input*`` and ``output*`` (port
buffers) and ``_N_`` (synthesis).

3. Results
==========

The table below gives sign-off's groups. The rows of ``instances.tsv``
add up to the same figures within 4e-13 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group (mW)
     - fhtx
     - fhtx_1229
   * - Block, ``power_mw``
     - 78.754
     - 88.073
   * - Macros, ``macro_power_mw``
     - 64.887
     - 72.005
   * - Standard cells
     - 13.867
     - 16.068
   * - Clock
     - 1.755
     - 2.072
   * - Sequential
     - 4.061
     - 4.685
   * - Combinational
     - 8.051
     - 9.312

The standard cells by unit are given below. The lanes take more than half.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15 15

   * - Unit
     - Cells, fhtx
     - fhtx (mW)
     - Cells, fhtx_1229
     - fhtx_1229 (mW)
   * - input
     - 920
     - 0.174
     - 813
     - 0.195
   * - weight fetch
     - 1,747
     - 0.964
     - 1,899
     - 1.198
   * - lanes
     - 11,592
     - 7.386
     - 12,051
     - 8.559
   * - lane sum
     - 2,636
     - 1.304
     - 2,678
     - 1.444
   * - DFT
     - 4,792
     - 0.623
     - 4,985
     - 0.717
   * - serializer
     - 355
     - 0.274
     - 304
     - 0.272
   * - statistics
     - 2,486
     - 0.906
     - 2,751
     - 1.084
   * - sorter
     - 1,116
     - 0.054
     - 1,357
     - 0.066
   * - scaler
     - 723
     - 0.205
     - 743
     - 0.238
   * - output
     - 864
     - 0.322
     - 858
     - 0.355
   * - reset and scan
     - 276
     - 0.015
     - 276
     - 0.014
   * - clock tree
     - 197
     - 1.639
     - 204
     - 1.925

The same cells by kind are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15 15

   * - Kind
     - Cells, fhtx
     - fhtx (mW)
     - Cells, fhtx_1229
     - fhtx_1229 (mW)
   * - clock gates
     - 33
     - 0.116
     - 33
     - 0.147
   * - tree buffers
     - 197
     - 1.639
     - 204
     - 1.925
   * - flops
     - 4,026
     - 4.061
     - 4,026
     - 4.685
   * - hold buffers
     - 877
     - 0.097
     - 1,012
     - 0.137
   * - repair buffers
     - 1,357
     - 1.251
     - 1,565
     - 1.638
   * - port buffers
     - 234
     - 0.037
     - 233
     - 0.039
   * - logic, rebuilt by repair
     - 758
     - 0.247
     - 514
     - 0.194
   * - logic, synthesized
     - 20,222
     - 6.421
     - 21,332
     - 7.303

Each macro takes 3.11 mW (``fhtx``) or 3.44 mW (``fhtx_1229``) by its
Liberty, of which 95% to 96% is the clock pin's 1.345 pJ on every edge,
selected or not. The chip enables of the workload are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Macros
     - ``ce_in`` duty
     - Clock cycles needed
   * - weight bank a, macros 0 to 2
     - 0.84, 0.72, 0.60
     - the bank is active 94.8% of the time
   * - weight bank b, macros 0 to 2
     - 0.06, 0.05, 0.05
     - the bank is active 5.2%, and takes writes 1.9%, of the time
   * - grid macros 0 and 1
     - 0.71 each
     - only when selected

4. Levers
=========

The levers are ranked by the saving that these figures support, for
``fhtx`` and then ``fhtx_1229``.

1. The macros' clock, 10.3 and 11.4 mW. A gate per weight bank that runs
   while the bank is active or takes a write leaves bank b's clock on in
   7.2% of the cycles (8.29 and 9.20 mW saved) and bank a's in 96.7%
   (0.30 and 0.33 mW). A gate per grid macro on its chip enable saves 1.72
   and 1.91 mW. The bank gate keeps every read ahead of an RE.
2. Registers without a clock gate that idle, about 0.6 mW in each grade.
   The output's skid entries and head (201 flops) load a beat in 16% of
   the cycles and hold it otherwise, so most of their 0.45 mW is clock
   power that a gate would stop. The lane sum's carry (62 flops) loads in
   a share of the lane cycles.
3. The lanes' busy cycles. Their logic takes 5.61 and 6.52 mW. At five
   lanes the last lane cycle has pairs for lanes 0 and 1 only, and lanes
   2 to 4 switch on products that the lane sum drops, so 3 of the 35
   lane cycles of an RE are wasted.
4. Repair buffers, at most about 0.3 mW. Removing a buffer saves its
   internal power and input pin, not the wire that its driver then
   charges, and 1,133 of the 1,343 in ``fhtx`` come from the timing-driven
   global placement.
5. The clock tree's leaf buffers, at most about 0.25 mW. Of their 1.37 and
   1.57 mW, 0.51 and 0.57 mW is internal power that smaller buffers could
   cut. The rest is the load of their nets.

5. Not covered
==============

The activity comes from a simulation without cell delays, so glitches are
not in the figures, and no saving is claimed for them. The macros' power is
only what their Liberty and the limits state, and a compiled SRAM's
deselected clock energy can be lower. One corner, one mode and one workload
were read. A cell of logic goes wholly to one unit, so logic that serves two
units is not split.
