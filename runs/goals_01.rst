.. ==========================================================================
.. goals_01.rst : release 1.5's standard-cell goals on release 1.4's layouts
.. ==========================================================================

#########################################################
Run goals-01: the standard-cell goals on release 1.4
#########################################################

1. Run
======

Release 1.5 gives each grade a second goal on the standard cells' power,
``power_mw - macro_power_mw``, of at most 12.98 mW at 904 ps and
15.07 mW at 813.8 ps (commit aa59eb1). Each goal must be seen to fail on
release 1.4's layouts, which took 13.162 and 15.159 mW in run
signoff-15.

Each grade's layout was built again with ``make route`` in a fresh clone
of release 1.4 (commit 6cadf8e) with an empty build folder, one clone for
each grade. In each clone the level's sign-off configuration was then
replaced, in the working tree only, by release 1.5's (commit 81dbfe7),
which differs from release 1.4's by the new goal alone, and
``signoff run --only power,goals -v`` ran with its own output folder.

2. Results
==========

The power check measured release 1.4's figures exactly, and the new goal
failed in both grades, as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fhtx``, 904 ps
     - ``fhtx_1229``, 813.8 ps
   * - ``power_mw`` (signoff-15)
     - 67.742 mW (67.742)
     - 75.721 mW (75.721)
   * - standard cells
     - 13.162 mW
     - 15.159 mW
   * - release 1.3's goal
     - passed, at most 13.173 mW
     - passed, at most 15.264 mW
   * - release 1.5's goal
     - failed, at most 12.98 mW
     - failed, at most 15.07 mW

The goal items read::

    fhtx       fail cell_power_1_5_mw: 13.162 (at most 12.98)
    fhtx_1229  fail cell_power_1_5_mw: 15.159 (at most 15.07)

3. Not covered
==============

With ``--only power,goals`` the other goals (throughput, latency, die
area and hold) had no measured figure and stood as errors in both runs.
They were not judged here, and the goals check as a whole failed on
those items too. Release 1.5's sign-off (run signoff-17) judges every
goal on its own layouts.
