.. ==========================================================================
.. signoff_04.rst : whole sign-off with port buffers, the signed-off layout
.. ==========================================================================

##############################################
Run signoff-04: the signed-off layout
##############################################

1. Run
======

The layout was rebuilt with the port buffers of run signoff-03 and the RTL
of commit 1017205, and the whole sign-off ran with ``--record`` in both modes
at SS, TT and FF. It passed every check:

::

    PASS  electrical   13 of 13 items passed
            port_buffers: 0 ports meet logic with no buffer or pad between
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command's summary and main items are kept in ``runs/signoff/`` and its
figures in ``runs/signoff.csv``.

2. Figures
==========

The table below compares this run with run signoff-01, before the reset fix
and the port buffers.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - signoff-01
     - signoff-04
   * - setup slack, func at SS
     - +18.5 ps
     - +21.7 ps
   * - hold slack, func at FF
     - +4.7 ps
     - +2.9 ps, ``lm_data[91]`` to ``u_input.in_data[91]``
   * - clock latency and skew at SS
     - 190 and 14 ps
     - 192 and 13 ps
   * - static IR drop, VDD and VSS
     - 0.62% and 0.73%
     - 0.62% and 0.72%
   * - power on the workload at TT
     - 79.4 mW
     - 79.7 mW
   * - placed cells
     - 27,685
     - 28,181
   * - SLVT, LVT, RVT after recovery
     - 3.7%, 27.0%, 69.3%
     - 3.2%, 24.0%, 72.8%
   * - SLVT, LVT, RVT before recovery
     - 14.6%, 35.1%, 50.3%
     - 20.8%, 27.1%, 52.2%
   * - cell leakage at TT, before and after recovery
     - 49.2 and 22.3 uW
     - 68.1 and 21.0 uW
   * - utilization over the L
     - 45.95%
     - 46.18%

The hold slack at FF is the smallest margin of the block: the flow read
2.1 ps on the same path and sign-off 2.9 ps. A run with the ECO stage's hold
target raised to 8 ps reached 9.6 ps in the flow but was not signed off, so
its settings were not kept.

3. Own checks
=============

On the same final netlist and DEF: scan shift through all 16 chains (37
passed), four-state reset on the RTL and the final netlist (30 passed),
equivalence to the RTL (proved), Vt mix (passed), clock arrival (6 passed),
and the floorplan check (9 passed, utilization 46.18% pending). The planted
faults of the Vt and clock checks were caught.
