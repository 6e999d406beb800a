.. ==========================================================================
.. power_01.rst : power goals of release 1.3 on release 1.2
.. ==========================================================================

###############################################
Run power-01: the power goals on release 1.2
###############################################

1. Run
======

Each level's sign-off configuration carries three goals of release 1.3,
with bounds taken from release 1.2's own report (run signoff-12): the
block's ``power_mw`` at most 90%, the standard cells' ``power_mw -
macro_power_mw`` at most 95%, and ``bench_msps`` at least 99.5%. Each goal
must fail on release 1.2 before it can stand for a saving.

The configurations with the goals were copied into a checkout of commit
b27b9bc, whose build folder held release 1.2's databases of both grades,
and sign-off ran its bench, power and goals checks there:

::

    signoff run signoff/LEVEL.toml --only bench,power,goals --out OUT

The power goals fail on the databases as they stand. The throughput goal
cannot fail on release 1.2's own schedule, so the same run was repeated
with ``tests/faults/slow_schedule.patch`` applied to the RTL. The patch
raises ``lm_ready`` two cycles later after every RE, which is what a lost
read-ahead would cost (design review, P3). The bench still passes with it.

2. Results
==========

The table below gives each goal's bound and the figure that sign-off
measured.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Goal
     - fhtx bound
     - fhtx measured
     - fhtx_1229 bound
     - fhtx_1229 measured
   * - ``power_mw``, at most
     - 70.878
     - 78.754, fails
     - 79.265
     - 88.073, fails
   * - ``cell_power_mw``, at most
     - 13.173
     - 13.867, fails
     - 15.264
     - 16.068, fails
   * - ``bench_msps``, at least
     - 132.196
     - 132.86, passes
     - 146.853
     - 147.59, passes
   * - ``bench_msps`` with the slow schedule
     - 132.196
     - 107.15, fails
     - 146.853
     - 119.02, fails

Sign-off's lines for the slow schedule at 904 ps were::

    PASS  bench        15 of 15 items passed, 71 s
    FAIL  goals        2 of 6 items passed, 0 s
            fail bench_msps: 107.15 (at least 132.2)

Each goal fails once on release 1.2. The figures measured on the
unchanged databases equal those of run signoff-12, so the goals read the
same workload, mode, corner and period.

Sign-off's power check gave these lines:

::

    fhtx
    total       78.75 mW on the run test=workload, mode func, corner TT
    period/clk  the workload test=workload runs clk at 0.904 ns, and the mode func signs it off at 0.904 ns
    fhtx_1229
    total       88.07 mW on the run test=workload, mode func, corner TT
    period/clk  the workload test=workload runs clk at 0.814 ns, and the mode func signs it off at 0.8138 ns

3. Not covered
==============

The die area and latency goals of the limits had no figure in these
partial runs and were not judged. The throughput goal was shown to fail on
a slower schedule of release 1.2's RTL, not on a release 1.3 change.
