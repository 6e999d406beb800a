.. ==========================================================================
.. signoff_02.rst : make signoff from the committed files
.. ==========================================================================

##########################################
Run signoff-02: make signoff end to end
##########################################

1. Run
======

``make signoff`` ran at commit e0e68ae. Every stage's content stamp matched
the layout of run signoff-01, which a rebuild from the committed files had
reproduced bit for bit (the same DEF, netlist and synthesized netlist), so no
stage ran again. The command then ran the whole sign-off without
``--record``, and the own checks on the final netlist and DEF followed. The
sign-off took about 13 minutes.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fhtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 16 figures with ``runs/signoff.csv`` and found
each within 2%. The slack, IR, power, coverage and mutant figures equal
those of run signoff-01: setup +18.5 ps at SS, hold +4.7 ps at FF, IR drop
0.73%, mutants 29 of 30 and 19 of 20. The command's summary is kept in
``runs/signoff/summary.txt``.

2. Own checks
=============

The lines below are from the same make call.

::

    FAIL utilization  45.95% of the L-shaped core, target 54% (from 51 to 55% after placement)
    floorplan: 9 passed, 1 failed, 0 not accounted for
    check_vt fails on vt_fault as it must
    check_clock fails on clock_fault as it must
    check-scan: 37 passed, 0 failed on build/pnr/final.v in 3 s
    check-reset: 30 passed, 0 failed on RTL and build/pnr/final.v in 2 s
    Verdict: EQUIVALENT (exit 0)

The utilization miss is the one listed as pending; every other check
passed, and both planted faults were caught.
