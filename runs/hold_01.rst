.. ==========================================================================
.. hold_01.rst : hold goal of release 1.4 on release 1.3
.. ==========================================================================

###############################################
Run hold-01: the hold goal on release 1.3
###############################################

1. Run
======

Release 1.4 adds a goal to each level's sign-off configuration: sign-off's
``hold_slack_ns`` at FF at least 0.009 (9 ps). The goal must fail on
release 1.3's 813.8 ps database, which signed off at +8.7 ps, before it can
stand for the margin that a flat top takes from the block.

A clean checkout of commit 91d8051 built the ``fhtx_1229`` layout with
``make route LEVEL=fhtx_1229`` on this machine. Its sign-off configuration
got the goal as a local, uncommitted edit, and sign-off ran its timing
groups and the goals:

::

    signoff run signoff/fhtx_1229.toml --only timing,goals --out OUT

2. Results
==========

Every timing check passed, as in run signoff-13. The goal failed on the
hold figure:

::

    PASS  slack        36 of 36 items passed, 204 s
    PASS  clocks       10 of 10 items passed, 500 s
    PASS  constrained  19 of 19 items passed, 500 s
    FAIL  goals        0 of 7 items passed, 0 s
            fail hold_slack_ns: 0.008709 (at least 0.009)
    figures: period_ns=0.8138 setup_slack_ns=0.021143 hold_slack_ns=0.008709

The other six goals reported an error, not a pass, because ``--only``
left out the power, bench and layout checks that measure their figures.
The worst hold path at FF, in both modes, ran from ``scan_in[8]`` to the
first flop of its chain (+8.7 ps). The next was a scan link of the
serializer at +9.8 ps.

3. Decision
===========

The goal stands in both configurations. On release 1.3's layout sign-off
read hold 0.6 ps under the flow. The layout flow first repaired hold on
the routed database to 10 ps, and then to 11 ps with Vt recovery keeping
12 ps, when sign-off read 1.2 ps under the flow on release 1.4's
layouts (run spare-03).
