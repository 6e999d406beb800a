.. ==========================================================================
.. signoff_08.rst : whole sign-off with hold kept at the ECO target
.. ==========================================================================

##################################################
Run signoff-08: hold kept through the Vt recovery
##################################################

1. Cause and fix
================

In runs signoff-06 and signoff-07 hold at FF came out at +7.8 ps in
sign-off, 0.2 ps under the ECO stage's target of 8 ps. The routed database
had +9.2 ps, so the ECO stage changed nothing, and the Vt recovery, which
then kept only 5 ps of hold, swapped the capturing scan flop
``u_dft.e2_i[2][1]`` to a higher Vt, whose longer hold time took the path
from ``u_dft.h_i[1][35]`` to +8.0 ps in the flow. The recovery now keeps
9 ps of hold, the ECO's target and a picosecond for the sign-off timer,
which read 0.2 ps under the flow.

2. Result
=========

The layout was rebuilt with ``VT_HOLD_KEEP_PS`` = 9 and signed off with
``make signoff`` (``--record``): SIGNOFF PASS, 28 checks, and every own check
passed on the final netlist and DEF, with the Vt and clock checks failing on
their planted faults. The table below compares it with run signoff-06.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - signoff-06
     - signoff-08
   * - hold slack at FF, both modes
     - +7.8 ps
     - +9.1 ps
   * - setup slack, func at SS
     - +21.0 ps
     - +21.0 ps
   * - SLVT, LVT, RVT after recovery
     - 974, 6,682, 20,048
     - 974, 6,682, 20,048
   * - cell leakage at TT after recovery
     - 20.42 uW
     - 20.42 uW
   * - static IR drop, VDD and VSS
     - 0.61% and 0.73%
     - 0.61% and 0.73%

The counts by Vt are the same as in run signoff-06, and the leakage differs
by 2 nW, so only a few swaps changed. The thinnest hold paths at FF in the
flow's report are the same scan shift paths as before, the worst now at
+9.2 ps.
