.. ==========================================================================
.. equiv_01.rst : why sign-off's equivalence check left one spare flop undecided
.. ==========================================================================

####################################################################
Run equiv-01: the undecided spare flop of the 813.8 ps grade
####################################################################

1. Question
===========

In run signoff-16, at commits 42558c0 and c231e7e, sign-off's equivalence
check of ``fhtx_1229`` gave the one failed item of that grade::

    error registers: 1 of 4067 registers' next states are undecided: spare_ch2_0_flop_0

The 904 ps grade proved 4,064 of 4,064 registers' next states with the same
spare groups. Each group has two scan flops behind their own clock gate: the
first with its data input tied low, the second with its data input tied high
and its output on the gate's enable, so that the gate closes at the first
edge (datasheet, section 15). Nothing resets either flop, so the first
flop keeps what it took at power-up or at that edge.

2. What was run
===============

Each step ran ``signoff run --only equiv -v`` with its own output folder,
from the checkout of commit c231e7e of run signoff-16, on a configuration
equal to the level's but for the DEF that it names. The synthesized
netlist was that checkout's, byte for byte the one of the new build in
step 4.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - DEF
     - Registers' next states
     - Time
   * - final DEF of signoff-16
     - 1 of 4,067 undecided: ``spare_ch2_0_flop_0``
     - 51 s
   * - placed DEF of signoff-16
     - 1 of 4,067 undecided: ``spare_ch2_0_flop_0``
     - 36 s
   * - placed DEF of signoff-16, chain reordered by hand (below)
     - 4,065 of 4,065 proved
     - 36 s
   * - placed DEF built with the stitch of commit 42a2965 (below)
     - 4,066 of 4,066 proved
     - 44 s

The other items (ports, 69 outputs, 4,026 clocks and resets, 920 macro
inputs) passed in every step.

3. Cause
========

The scan chains of the two grades were read from each build's stitch report
and netlist. In every group of the 904 ps grade, and in 39 of 40 of the
813.8 ps grade, the first spare flop's output goes to the scan input of
its group's second flop, next in its chain. In ``spare_ch2_0`` at 813.8 ps
the stitch, which orders flops by place, put
``u_input.re_meta[3]`` between the two, so the first flop's output went to
a functional flop's scan input::

    chain 7:  u_input.re_meta[2]  ->  spare_ch2_0_flop_0  ->  u_input.re_meta[3]  ->  spare_ch2_0_flop_1

That is the one flop that sign-off left undecided. In a copy of the placed
DEF, the three scan inputs were moved by hand so that the chain reads
``re_meta[2] -> re_meta[3] -> spare_ch2_0_flop_0 -> spare_ch2_0_flop_1``,
with nothing else changed, and the check then proved every register (third
row above). With the scan enable held low the first flop reaches no
compared point, so the netlists are equal either way; the check left a
flop undecided whose free state stands in a functional flop's fan-in
through its scan input. Why the check decides it so was not looked into,
as its methods are not the project's to test. Its result is taken as it
stands.

4. Change
=========

Commit 42a2965: the scan stitch keeps each spare group's two flops
together in one chain, the first flop first. Where a flop stands between
them, the second flop moves to just after the first, or the first to just
before the second where the second ends its chain, so chain lengths and
chain ends stay as they were. A group whose flops fall in two chains stops
the stage with an error; no build has had one.

- 813.8 ps: the stitch brought one group together (``spare_ch2_0``), and
  sign-off proved 4,066 of 4,066 registers on the placed layout (fourth
  row above).
- 904 ps: no group needed it, and the placed DEF is byte for byte that of
  signoff-16.

Commit 59e2fe6: the spare check's ``unused`` item holds each group's first
flop to the scan input of its own second flop. It fails on the 813.8 ps
final layout of signoff-16 (``spare_ch2_0_flop_0/QN to
u_input.re_meta[3]$_DFFE_PP_/SI``), and ``make check-spares-chain-fault``
sees it fail on a copy of the placed layout with a functional flop
stitched between ``spare_3_1``'s flops (a CI step).

The layouts and sign-off with these commits are run signoff-17.
