.. ==========================================================================
.. signoff_14.rst : release 1.3 rebuilt on a replaced machine
.. ==========================================================================

####################################################
Run signoff-14: release 1.3 rebuilt on a new machine
####################################################

1. Run
======

The machine that ran signoff-13 was replaced, and its build folders went
with it. Commit 6a49faa (release 1.3's layout files unchanged since
91d8051, with the documents and run records after it) was cloned afresh
on the new machine, with an empty build folder, and ``make signoff-all``
and then ``make views-all`` ran there, as in run signoff-13. The four
design tools gave the versions listed in the tool notes. The two
commands took 3,772 s together, ``make signoff-all`` 3,241 s of them.
``make ci`` ran beside them from another clean checkout of the same
commit, with an empty home folder: 28 steps passed in 806 s.

2. Results
==========

Both grades gave SIGNOFF PASS with 28 checks. Every figure of
runs/signoff.csv (15 a grade, written by signoff-13's ``--record``)
equals this run's report to the precision kept there: for example
``power_mw`` 67.4473 and 75.5932 mW, ``cell_power_mw`` 12.8654 and
15.0317 mW, setup 0.0208 and 0.0211 ns, cells 24,574 and 25,909
synthesized. The three power goals pass on each grade as in signoff-13.

Every own check passed on both grades, each failing on its planted fault
as before: the measurement against release 1.2 (36 items), the floorplan
(10), the Vt mix, the clock arrival, scan shift, four-state reset and
equivalence. The views read back, and each grade's timing views matched
the routed block in all 1,888 figures, the largest difference 0.49 ps
(lm_data[0] setup at SS, tolerance 12.9 ps). The drop-in check and each
grade's LEF and routed DEF against release 1.2's passed, and failed on
their faults.

3. Not covered
==============

The old machine's databases were lost with it, so the final DEF and GDS
were not compared byte for byte with signoff-13's; the equal figures
above are the evidence that the layouts rebuilt the same. The record of
signoff-13 was not rewritten.
