.. ==========================================================================
.. checks_01.rst : release 1.6's setup goal and utilization bound on 1.5
.. ==========================================================================

#################################################################
Run checks-01: the new setup goal and utilization items on 1.5
#################################################################

1. Run
======

Release 1.6 adds a goal ``setup_slack_ns`` of at least 0.015 to each
level's sign-off configuration (commit 9abb2bf) and makes the floorplan
check's utilization over the L an upper bound of 54.00%, with one item a
stage and grade (commit 313d2af). Each must be seen to fail.

The floorplan check of commit 313d2af ran on the placed and final DEF of
run signoff-17's build of both grades (release 1.5, commit 81dbfe7), with
``make check-floorplan`` and ``make check-floorplan-final`` and release
1.5's growth after placement from run area-01 (116.0 and 159.4 um2).

Release 1.5 signs off at +20.0 ps at 813.8 ps, above the new goal. The
goal was therefore seen to fail with its bound raised to 0.025 ns in an
uncommitted copy of ``signoff/fhtx_1229.toml``, by
``signoff run --only slack,goals`` on the same 813.8 ps build.

2. Results
==========

Each utilization item failed on release 1.5's layouts, and the former
lower bound is printed as a note only::

    FAIL utilization_placed_fhtx 54.13% of the L-shaped core placed (13424.5 um2 of 24802.2), 53.74% without the spares, 54.59% with 116.0 um2 of growth after placement, at most 54.00%
    FAIL utilization_routed_fhtx 54.59% of the L-shaped core routed (13540.4 um2 of 24802.2), 54.21% without the spares, at most 54.00%
    FAIL utilization_placed_fhtx_1229 54.48% of the L-shaped core placed (13512.8 um2 of 24802.2), 54.10% without the spares, 55.12% with 159.4 um2 of growth after placement, at most 54.00%
    FAIL utilization_routed_fhtx_1229 55.13% of the L-shaped core routed (13672.2 um2 of 24802.2), 54.74% without the spares, at most 54.00%
    NOTE outline_rule 55.13% with the routed cells, at least 54% chose release 1.0's outline; not binding

Every other item of the check passed on these layouts. The setup goal
failed with the raised bound::

    fail setup_slack_ns: 0.020035 (at least 0.025)

3. Not covered
==============

With ``--only slack,goals`` the power and throughput goals had no
measured figure and stood as errors, so the goals check failed on those
items too. They were not judged here. The faults that stay in the flow
(every scan flop at x4, in CI on the placed layout and in ``make
signoff`` on the final one) are run on each build of release 1.6.
