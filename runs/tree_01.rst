.. ==========================================================================
.. tree_01.rst : source of the large tree buffers, and the leaf settings
.. ==========================================================================

##########################################################
Run tree-01: the tree's large buffers and its leaf bounds
##########################################################

1. Source of the x12 buffers
============================

Release 1.4's tree held 123 buffers of size x12 at 904 ps and 136 at
813.8 ps. The tree report (``make tree-report``) was run on the databases
of run signoff-15 after the tree stage and after Vt recovery, and every
clock tree cell and clock gate was compared by name, size and place
between the two. Repair after the tree added, removed and resized none of
them. Legalisation moved 2 cells at 904 ps and 7 at 813.8 ps. The large
buffers therefore come from the builder, and repair leaves the tree
alone in this flow, which T3 of the design review table asked to find
first.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree of run signoff-15
     - fhtx
     - fhtx_1229
   * - tree buffers, tree stage and final
     - 249 and 249
     - 271 and 271
   * - x12 buffers driving clock pins, in the trunk
     - 94, 29
     - 104, 32
   * - leaf drivers, sinks each (mean)
     - 230, 1 to 42 (17.8)
     - 249, 1 to 37 (16.4)
   * - cells changed after the tree stage
     - none, 2 moved
     - none, 7 moved

The builder aimed its leaves at 33.1 ps of slew at SS, a figure it takes
from the libraries, and let a leaf drive up to 64 pins (the builder's log,
tools/logs/tree_leaves.txt). An x12 buffer drives about 26 fF at that slew
and an x8 about 17 fF, so a leaf of 20 flops (9 fF of clock pins and about
8 fF of wire) took an x12. Sign-off allows 60 ps at the clock pins at TT,
and the SDFH flops' clock-pin energy in the TT library varies by under 2%
between 20 and 80 ps of slew, so the sharp leaves bought nothing.

2. Leaf settings at the tree stage
==================================

Each setting below built the tree from release 1.4's placement at 904 ps
(the database of run signoff-15), and the tree report read it. The
power column is an estimate made for this comparison only. The router's
power report at TT on placement parasitics, with the switching activity of
sign-off's workload run of release 1.4 set on every pin it names, gave
the clock group. That figure ran 0.10 mW above sign-off's on release
1.4's own tree (2.00 against 1.905 mW).

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 10 10 10 12 10

   * - Name
     - Leaves
     - Tree buffers
     - Leaf drivers
     - Sinks a leaf, mean and most
     - x12 and x16 at leaves
     - Skew SS and FF (ps)
     - Clock group, estimate (mW)
   * - A
     - builder's own (release 1.4)
     - 249
     - 230
     - 17.8, 42
     - 94, 3
     - 15.5, 18.9
     - 2.00
   * - B
     - x8 only, 16 sinks, 15 um
     - 467
     - 437
     - 9.4, 24
     - 0, 2
     - 20.5, 15.5
     - 2.26
   * - D
     - x4 to x8, 24 sinks, 20 um
     - 379
     - 352
     - 11.6, 26
     - 0, 2
     - 21.9, 18.7
     - 1.88
   * - D50
     - as D, slew 50 ps
     - 337
     - 328
     - 12.5, 30
     - 0, 0
     - 28.4, 23.5
     - 1.86
   * - F50
     - builder's own, slew 50 ps
     - 195
     - 200
     - 20.4, 57
     - 47, 1
     - 16.9, 18.0
     - 1.75
   * - F60
     - builder's own, slew 60 ps
     - 207
     - 198
     - 20.7, 61
     - 51, 1
     - 14.7, 13.9
     - 1.80
   * - G60
     - x4 to x8, 32 sinks, 25 um, slew 60 ps
     - 291
     - 297
     - 13.8, 32
     - 0, 0
     - 20.3, 17.7
     - 1.75
   * - H60
     - x4 to x8, 24 sinks, 20 um, slew 60 ps
     - 348
     - 331
     - 12.4, 30
     - 0, 0
     - 22.5, 17.8
     - 1.89
   * - J60
     - x4 to x8, 40 sinks, 30 um, slew 60 ps
     - 302
     - 289
     - 14.2, 36
     - 0, 1
     - 22.8, 16.7
     - 1.71
   * - K70
     - x4 to x8, 32 sinks, 25 um, slew 70 ps
     - 326
     - 296
     - 13.8, 41
     - 0, 1
     - 20.2, 21.5
     - 1.77
   * - S70
     - x4 to x8, 48 sinks, 35 um, slew 70 ps
     - 287
     - 281
     - 14.6, 41
     - 0, 2
     - 25.0, 23.0
     - 1.71
   * - S60x
     - x6 and x8, 40 sinks, 30 um, slew 60 ps
     - 307
     - 289
     - 14.2, 34
     - 0, 1
     - 14.7, 15.2
     - 1.79
   * - T1
     - as J60, x12 root
     - 315
     - 289
     - 14.2, 36
     - 1, 0
     - 17.7, 18.8
     - 1.80
   * - T2
     - as J60, trunk x4 to x8, x12 root
     - 285
     - 286
     - 14.3, 36
     - 0, 0
     - 25.3, 15.3
     - 1.64
   * - T3
     - as J60, trunk x4 to x8, x16 root
     - 306
     - 289
     - 14.2, 35
     - 0, 1
     - 28.2, 28.4
     - 1.66

T1 to T3 came after the whole builds of section 3. Small clusters at
the libraries' slew (B, D) raised the leaf drivers by
half or more, and a fixed leaf size (B) over-drove most of them. The slew aim moved the
estimate most (A to F50). With leaves bounded to x4 to x8, a bound of
40 sinks within 30 um (J60) held no x12 at a leaf and matched the best
estimate, and a slew of 70 ps (K70, S70) gained nothing over 60 ps while
its skew grew. Leaving out the x4 (S60x) cost 0.08 mW. In the trunk, an x12 root alone
(T1) changed nothing that the spread does not cover, while a trunk of x4
to x8 under an x12 root (T2) came to 1.64 mW, with its skew at SS within
the bound. The one x16 at a leaf
in J60 is the root buffer that the builder puts behind a clock gate
(``clkbuf_0__04879_``), which there drives the gate's 26 flops itself.

J60 was built twice more from the same database and settings. The second
and third builds were equal to each other and gave the table's row. The
first gave 309 buffers and 1.77 mW, and the cause of that difference was
not found. Builds of the tree are therefore not assumed to repeat across
sessions, and run seeds-01 measures the spread over placements.

3. Whole builds with J60
========================

The flow took J60's settings (commit dbb2e4d) and built each grade
through Vt recovery. Sign-off's power and slack checks measured them
(``--only power,slack``). The lane sum's RTL change of release 1.5 and the
channel spares came later, so the first two columns have release 1.4's
RTL and spares. The table below gives the figures against run signoff-15.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - fhtx, J60
     - fhtx_1229, J60
     - fhtx, J60 and lane-sum RTL
     - signoff-15, fhtx and fhtx_1229
   * - standard cells (mW)
     - 12.936
     - 14.736
     - 12.844
     - 13.162, 15.159
   * - clock network (mW)
     - 1.675
     - 1.825
     - 1.631
     - 1.905, 2.198
   * - sequential (mW)
     - 3.686
     - 4.148
     - 3.663
     - 3.690, 4.147
   * - combinational (mW)
     - 7.576
     - 8.763
     - 7.550
     - 7.567, 8.814
   * - setup at SS, hold at FF (ps)
     - +21.6, +9.9
     - +20.2, +10.1
     - +18.3, +10.1
     - +21.1, +9.4; +19.6, +9.7

The clock network fell by 0.23 and 0.37 mW, and every leaf buffer was an
x4 or x6 at 813.8 ps. Setup and hold held the flow's margins, so J60 was
kept (commit dbb2e4d).

The whole sign-off of the 904 ps grade at commit 1997cda, with the
channel spares and the lane sum's RTL change, then failed on two items. The standard cells came to 13.030 mW against the goal of
12.98, with the clock network at 1.751 mW (tree buffers 1.535, RTL clock gates
0.201), and ``scan_en`` met a spare group's gate with no buffer between
(fixed in commit 6731b55). A second seed of the same commit gave
13.033 mW, with the clock network at 1.620 mW and the combinational cells
at 7.721 mW against the first build's 7.612. The trunk was then bounded as in T2
(commit da135b4), and the spread of both trees is in run seeds-01.
