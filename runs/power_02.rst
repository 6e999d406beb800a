.. ==========================================================================
.. power_02.rst : clock gates of the weight banks and grid macros
.. ==========================================================================

######################################################
Run power-02: clock gates on the macros (lever 1)
######################################################

1. Run
======

Commit 9286d6f gives each weight bank a clock gate in its wrapper, enabled
while the bank is active or a write to it is pending, and each grid macro
a gate on its own chip enable. Both enables are functions of flops only,
and ``scan_en`` opens the gates. Both grades were synthesized and laid out
by the flow of release 1.2, and sign-off measured the power on the
workload (``signoff run --only power,goals``). Release 1.2 (run
signoff-12) is the reference.

2. Results
==========

The table below gives the figures before and after. Setup and hold are
the flow's own at SS and FF after Vt recovery, and the Vt mix is that of
the own Vt check.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - fhtx, 1.2
     - fhtx, gated
     - fhtx_1229, 1.2
     - fhtx_1229, gated
   * - ``power_mw``
     - 78.754
     - 68.828
     - 88.073
     - 76.802
   * - ``macro_power_mw``
     - 64.887
     - 54.582
     - 72.005
     - 60.559
   * - standard cells (mW)
     - 13.867
     - 14.246
     - 16.068
     - 16.243
   * - cells after layout
     - 27,704
     - 28,807
     - 28,919
     - 29,307
   * - setup and hold (ps)
     - +15.0, +9.2
     - +15.7, +10.1
     - +15.2, +10.1
     - +15.0, +10.6
   * - SLVT and RVT
     - 3.52%, 72.37%
     - 3.19%, 73.77%
     - 6.91%, 62.75%
     - 6.63%, 63.58%

The macros' clock pins now see these edges, from the workload's activity
at 904 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macros
     - Clock edges
     - Power each (mW), 1.2 and gated
   * - weight bank a, three macros
     - 96.7% of the cycles
     - 3.12 and 3.02
   * - weight bank b, three macros
     - 7.2% of the cycles
     - 3.11 and 0.34
   * - grid macros, two
     - 71.1% of the cycles
     - 3.11 and 2.25

An assertion in the weight fetch holds every chip enable of a bank under
that bank's gate enable. With the write term taken out of the enable in a
scratch copy, it failed all 12 runs of the bench at 904 ps
(``fhtx_weight_fetch.sv:163: Assertion failed``), and with the RTL as
committed the bench passes on both grades.

The macros' power fell by 10.3 and 11.4 mW, as run power-00 estimated. The
four gates' enables have +218 to +290 ps of setup at SS at 813.8 ps, and
hold at the macros' input pins is at least +17.2 ps at FF (the flow's
timing of run power-03's layout, which has the same macro gates). The own
clock check finds every macro clock pin within 5% of the period (45.2 ps)
of the registers' mean arrival. The standard cells rose by 0.38 and 0.18 mW. The gates
themselves add little. Synthesis of the changed RTL drew the lanes anew
(12,223 cells at 904 ps against 11,592), and hold repair added 0.09 mW.

Sign-off's power check gave these lines:

::

    fhtx
    total       68.83 mW on the run test=workload, mode func, corner TT
    period/clk  the workload test=workload runs clk at 0.904 ns, and the mode func signs it off at 0.904 ns
    fhtx_1229
    total       76.8 mW on the run test=workload, mode func, corner TT
    period/clk  the workload test=workload runs clk at 0.814 ns, and the mode func signs it off at 0.8138 ns

3. Decision
===========

Kept. Both power goals of the block are met by this lever alone (70.878
and 79.265 mW), and the standard-cell goals are left to levers 2 and 3.
The saving rests on the macro view's energy of 1.345 pJ on every clock
edge. A compiled SRAM's deselected clock energy can be lower, and the
saving would then be smaller.
