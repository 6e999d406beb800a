.. ==========================================================================
.. fhtx.rst : Vihuela-FHTX datasheet
.. ==========================================================================

##############################
Vihuela-FHTX engine datasheet
##############################

1. Design
=========

Vihuela-FHTX is the transmit precoding and beamspace compression engine of
the distributed-unit chip. One engine serves eight antenna columns of one row
and polarization of one 100 MHz carrier. It takes one resource element (RE)
of four 16-bit I/Q layers per input beat, precodes it into eight antenna
samples, transforms those into eight beams with an unscaled 8-point DFT,
measures each beam over a 12-subcarrier physical resource block (PRB), keeps
the four strongest beams and sends them to the fronthaul framer as block
floating point.

The block is one flat level with the top module ``fhtx``. It is built on
ASAP7 and clocked at 1105.92 MHz (904 ps), nine times the 122.88 Msps carrier
rate. It is signed off at SS, 0.63 V, 100 C, with hold also checked at FF.
A second grade, the level ``fhtx_1229``, runs the same RTL at 1228.8 MHz
(813.8 ps), ten times the carrier rate, in the same outline (section 13).

The lane count ``LANES`` (3 to 5) sets the number of complex multipliers and
with it the area and the rate at which REs can be accepted. It is set to 4,
the planned count (section 11).

2. Ports
========

The ports, the handshakes of both streams, the reset behaviour, the outcome
where requests meet on one resource, and the port budgets are specified in
the Vihuela-FHTX interface specification, sections 2 to 7.

3. Data formats
===============

3.1 Numbers
-----------

Every quantity is a two's complement integer with an implied binary point.
Rounding is half to even, written ``rne(v / 2^k)`` for dropping ``k``
fraction bits of an integer ``v``, and every narrowing saturates to the
range of the narrower format. The reference model follows these points bit
for bit.

The table below lists every format of the data path.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Quantity
     - Format
     - Rule
   * - layer sample ``x[l]``
     - 16-bit I and Q, Q1.15
     - from ``lm_data``
   * - weight ``w[a][l]``
     - 12-bit I and Q, Q1.11
     - from a configuration beat
   * - antenna sample ``y[a]``
     - 13-bit I and Q, Q1.12
     - exact sum of four complex products, one rounding, one saturation
   * - twiddle constant ``C``
     - 16-bit, Q1.15
     - 23170, the value of 1/sqrt(2) rounded to 15 fraction bits
   * - beam sample ``b[k]``
     - 16-bit I and Q, Q4.12
     - unscaled DFT, one saturation at the output
   * - beam power ``P[k]``
     - 36-bit unsigned
     - sum over the 12 REs of I squared plus Q squared, exact
   * - beam extremes
     - two 16-bit signed values
     - largest and smallest of all I and Q samples of the beam over 12 REs
   * - exponent ``e``
     - 4 bits, 0 to 8
     - section 3.6
   * - mantissa
     - 9-bit signed
     - ``rne(b / 2^e)``

3.2 Input beat
--------------

An RE beat (``lm_cfg`` low) carries layer ``l`` (0 to 3) in
``lm_data[32l+31:32l]``, with I in the low half and Q in the high half.

A configuration beat (``lm_cfg`` high) carries the four weights of one
antenna of one precoding group, as the table below shows. ``lm_sym`` and
``lm_slot`` are ignored on a configuration beat.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``24l+11 : 24l``
     - I of ``w[a][l]``, layer ``l`` 0 to 3
   * - ``24l+23 : 24l+12``
     - Q of ``w[a][l]``
   * - ``98 : 96``
     - antenna ``a``
   * - ``105 : 99``
     - precoding group ``g``, 0 to 68; a beat for 69 to 127 writes nothing
   * - ``127 : 106``
     - reserved, ignored

Eight beats, one per antenna, in any order, form the configuration packet of
a group. Configuration beats may be interleaved with RE beats in any order.

3.3 Precoding
-------------

For antenna ``a`` (0 to 7) the lanes form the exact complex sum

| ``re = sum over l of (xI[l] * wI[a][l] - xQ[l] * wQ[a][l])``
| ``im = sum over l of (xI[l] * wQ[a][l] + xQ[l] * wI[a][l])``

which has 26 fraction bits, and then ``yI[a] = sat13(rne(re / 2^14))`` and
``yQ[a] = sat13(rne(im / 2^14))``, where ``sat13`` clamps to -4096 to 4095.

3.4 Beam transform
------------------

The beams are ``b[k] = sum over a of y[a] * exp(-j 2 pi a k / 8)``, computed
in the radix-2 order below, in which the only rounding is in the two
products by ``W = (1 - j) / sqrt(2)``. Multiplying by ``-j`` maps
``(p + jq)`` to ``(q - jp)`` and is exact.

1. Butterfly 1, for ``a`` = 0 to 3: ``s[a] = y[a] + y[a+4]`` and
   ``d[a] = y[a] - y[a+4]``.
2. Butterfly 2: ``e0 = s0 + s2``, ``e1 = s1 + s3``, ``e2 = s0 - s2``,
   ``e3 = s1 - s3``, ``f0 = d0 - j d2``, ``f1 = d0 + j d2``,
   ``g0 = d1 - j d3``, ``g1 = d1 + j d3``.
3. Twiddle: for ``g = p + jq`` in ``g0`` and ``g1``,
   ``h = rne((p + q) * C / 2^15) + j rne((q - p) * C / 2^15)``, giving
   ``h0`` and ``h1``.
4. Butterfly 3 and saturation: ``b0 = e0 + e1``, ``b4 = e0 - e1``,
   ``b2 = e2 - j e3``, ``b6 = e2 + j e3``, ``b1 = f0 + h0``,
   ``b5 = f0 - h0``, ``b3 = f1 - j h1``, ``b7 = f1 + j h1``, each I and Q
   clamped to -32768 to 32767.

3.5 Block statistics
--------------------

For each beam ``k`` of a PRB the statistics keep the power
``P[k] = sum over the 12 REs of (bI^2 + bQ^2)``, exact in 36 bits, and the
extremes ``hi[k]`` and ``lo[k]``, the largest and the smallest of the 24
values ``bI`` and ``bQ`` of the beam.

3.6 Exponent
------------

The exponent of beam ``k`` is the least ``e`` in 0 to 8 for which
``rne(hi[k] / 2^e) <= 255`` and ``rne(lo[k] / 2^e) >= -256``. The exponent is
taken from the signed extremes because a leading-zero count of the magnitude
misses the rounding carry (+511 needs 2, not 1) and the sign (-256 needs 0,
not 1). Every 16-bit value fits at ``e`` = 8, so a mantissa can never
overflow at the chosen exponent.

Because ``rne`` rounds a tie to even, the exponent steps up at the values
below. A largest value of ``255.5 * 2^e`` rounds up to 256 and needs
``e + 1``, while a smallest value of ``-256.5 * 2^e`` rounds to -256 and
still fits.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``e``
     - ``hi`` range that fits
     - ``lo`` range that fits
   * - 0
     - up to 255
     - down to -256
   * - 1
     - up to 510
     - down to -513
   * - 2
     - up to 1021
     - down to -1026
   * - 3
     - up to 2043
     - down to -2052
   * - 4
     - up to 4087
     - down to -4104
   * - 5
     - up to 8175
     - down to -8208
   * - 6
     - up to 16351
     - down to -16416
   * - 7
     - up to 32703
     - down to -32768
   * - 8
     - up to 32767
     - down to -32768

3.7 Beam selection
------------------

The sorter keeps a list of four entries, ranked by power, each holding a
valid bit, the power, the beam index and the exponent. The list is emptied
(every valid bit cleared) before the first candidate of a PRB. The eight
beams enter as candidates in beam order 0 to 7. A candidate is inserted
ahead of the first entry that is invalid or has a power strictly below its
own, the entries from there down move one place, and the last entry drops
out. Because the comparison is strict and candidates come in beam order,
equal powers are ranked by the lower beam index. A beam of zero power still
fills an invalid entry, so the list always holds four distinct beams; for an
all-zero PRB it holds beams 0, 1, 2 and 3, all with exponent 0.

3.8 Output beats
----------------

Each PRB gives 16 beats of 64 bits: four for each selected beam, in rank
order, strongest first. Each beat carries three REs of the beam in slots of
18 bits, with the 9-bit mantissas of I in the low half and Q in the high
half of the slot. Beat ``n`` (0 to 3) of a beam carries REs ``3n`` to
``3n+2``. The table below gives the beat layout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``8 : 0``, ``17 : 9``
     - I and Q mantissa of RE ``3n``
   * - ``26 : 18``, ``35 : 27``
     - I and Q mantissa of RE ``3n+1``
   * - ``44 : 36``, ``53 : 45``
     - I and Q mantissa of RE ``3n+2``
   * - ``57 : 54``
     - exponent of the beam, in beat 0 of the beam; zero in beats 1 to 3
   * - ``60 : 58``
     - beam index, in beat 0 of the beam; zero in beats 1 to 3
   * - ``63 : 61``
     - zero

``fh_last`` is high on beat 15 of every PRB. ``fh_sym`` is high on beat 0 of
PRB 0 of a symbol, and ``fh_slot`` on beat 0 of PRB 0 of a symbol that
started with ``lm_slot``. All three are low on every other beat. A symbol
whose PRB 0 produces no output (a symbol of fewer than 12 REs) therefore
shows no ``fh_sym`` or ``fh_slot`` at the framer.

4. Stream structure
===================

4.1 REs, PRBs and groups
------------------------

The engine counts the RE beats it accepts. An RE with ``lm_sym`` (or
``lm_slot``) high is RE 0 of a new symbol. The RE index ``r`` within a symbol
gives the PRB ``r div 12`` and the precoding group ``r div 48``, so group
``g`` covers PRBs ``4g`` to ``4g+3`` and the 273 PRBs of a carrier use
groups 0 to 68. REs of a symbol beyond RE 3275 are accepted and discarded
until the next ``lm_sym``.

A PRB produces output only when all 12 of its REs arrived in one symbol. A
PRB cut short by the next ``lm_sym`` is discarded: a symbol may end in a
partial PRB, and that partial PRB produces no output and does not delay the
next one.

4.2 Slots and weight banks
--------------------------

The weights are held in two banks, each for one slot. The engine reads the
active bank and writes every configuration beat into the inactive one. The
bank select flips when an RE with ``lm_slot`` is accepted, also when the RE
itself is discarded (section 6), and that RE and every later one use the
newly active bank. A configuration beat never flips the bank. A configuration beat accepted
before the ``lm_slot`` RE, even in the cycle before, is therefore used in the
new slot, and one accepted after it is used in the slot after. The mapper
must send the configuration of every group in every slot, because a group
that is not sent keeps the weights that it had two slots before.

4.3 Memory map
--------------

The table below gives the organization of the eight SRAM macros. Every macro
sits behind a wrapper, and a read result is used only in the cycle after a
read with the chip enable high.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Memory
     - Macro
     - Count
     - Organization
   * - weight bank A
     - ``fakeram_256x128``
     - 3
     - antenna ``a`` of group ``g`` in macro ``a mod 3`` at address
       ``3g + (a div 3)``; bits 95:0 as in the configuration beat, 127:96
       written zero
   * - weight bank B
     - ``fakeram_256x128``
     - 3
     - the same, for the other slot
   * - beam grid
     - ``fakeram7_256x32``
     - 2
     - one PRB each, used alternately; beam ``k`` of RE ``r`` at address
       ``8r + k``, I in bits 15:0 and Q in 31:16

A weight macro never sees a read and a write in one cycle, because reads go
only to the active bank and writes only to the inactive one. The grid macro
of one PRB is read by the scaler while the next PRB is written into the
other one.

5. Flow control
===============

The layer stream's rate and interlocks and the framer stream's handshake are
specified in the Vihuela-FHTX interface specification, sections 3 and 4.

6. Reset
========

A reset clears the control state and drops everything in flight, and the
engine realigns at the second ``lm_slot`` RE after it, as the fhtx interface
specification, section 5, specifies.

7. Pipeline and latency
=======================

The engine is one pipeline with fixed timing from the input register to the
sorter, and stalls only in the scaler and the output. The table below gives
the cycle in which each unit holds the last RE of a PRB, counted from the
cycle in which that RE is accepted, at the released ``LANES`` = 4 and at
``LANES`` = 5. Both grades have the same RTL (section 13).

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Unit
     - Function
     - ``LANES`` 4
     - ``LANES`` 5
   * - input
     - input register, RE and group counters, configuration decode
     - 1
     - 1
   * - weight fetch
     - reads one or two antenna words a cycle from the active bank, two
       cycles ahead of the lanes
     - ahead
     - ahead
   * - precoding lanes
     - ``LANES`` complex multipliers 16 x 12, Booth products reduced to
       two rows, then a carry-propagate add
     - 10
     - 9
   * - lane sum
     - exact sum of an antenna's products, then rounding and saturation
     - 12
     - 11
   * - DFT
     - three register stages (section 3.4)
     - 15
     - 14
   * - serializer
     - one beam a cycle to the grid and the statistics
     - 16 to 23
     - 15 to 22
   * - block statistics
     - squares in carry-save form, power and extremes
     - 25
     - 24
   * - sorter
     - one candidate compared and shifted a cycle, exponent by comparison
     - 26
     - 25
   * - scaler
     - list copy, grid reads, shift, round, pack
     - 31
     - 30
   * - output
     - output register and skid buffer
     - 32
     - 31

The latency of a PRB is the number of cycles from the cycle in which its last
RE is accepted to the first cycle in which ``fh_valid`` is high with its
first beat, when the scaler is idle and ``fh_ready`` is high. The bound is 36
cycles. At ``LANES`` = 4 the latency is 32 cycles, which leaves four register
stages for timing closure. That is 28.9 ns at 904 ps and 26.0 ns at
813.8 ps.

The fetch predicts the group of the next RE index, counted from the last
``lm_sym`` or ``lm_slot`` RE or from reset (discarded REs included), and
group 0 once the count has passed RE 3275. It reads the weights of every
``lm_slot`` RE again, and those of an ``lm_sym`` RE when the symbol before
it held 48 to 3275 REs, the REs since reset counting as a symbol. Such an RE
runs two cycles later through every stage, and the next RE waits two more
cycles. It is always RE 0 of its PRB, so the latency of the PRB is unchanged.

8. Throughput
=============

The beam grid takes one write a cycle, eight for each RE, so an RE can be
accepted at most once every 8 cycles whatever ``LANES`` is. The table below
gives the peak rate at each lane count and period. A full carrier of 273 PRBs
in 14 symbols a 0.5 ms slot needs 91.7 M REs/s.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - ``LANES``
     - Cycles per RE
     - REs per microsecond at 904 ps
     - REs per microsecond at 813.8 ps
   * - 3
     - 11
     - 100.6
     - 111.7
   * - 4
     - 8
     - 138.3
     - 153.6
   * - 5
     - 8
     - 138.3
     - 153.6

The testbench's sustained workload also spends the re-fetch cycles of
section 7 at each symbol and slot start, and measures 132.86 REs per
microsecond at 904 ps and 147.59 at 813.8 ps (run signoff-19).

9. Clocks and modes
===================

``clk`` is the only clock. The table below gives the two modes of each
grade.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Mode
     - ``fhtx``
     - ``fhtx_1229``
     - Use
   * - ``func``
     - 904 ps
     - 813.8 ps
     - functional; ``scan_en`` is 0 by case analysis
   * - ``shift``
     - 10 ns
     - 10 ns
     - scan shift and capture; ``scan_en`` is a timed input

10. Test
========

Every flop is a scan flop, in 16 chains of balanced length from
``scan_in[i]`` to ``scan_out[i]``, stitched by location after the first
global placement. ASAP7's scan flop has only an inverted output, so the data
is inverted at each flop along a chain. Clock gates are ASAP7 integrated
clock gates behind a wrapper, with ``scan_en`` on their test enable.

11. Size and lane count
=======================

``LANES`` is 4, the planned count. The first synthesis and placement
counted the cells at each lane count, as the table below gives, from the
synthesis at SS with SLVT, LVT and RVT and from the placement on the first
outline of the plan (234.9 x 156.6 um).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - ``LANES``
     - Synthesized cells
     - Placed cells
     - Cycles per RE
     - PRB latency
   * - 3
     - about 19,500, from the front half alone
     - not placed
     - 11
     - 35
   * - 4
     - 20,419
     - 22,243
     - 8
     - 32
   * - 5
     - 24,824
     - 26,540
     - 8
     - 31

Five lanes add about 4,400 cells without throughput, because the grid
takes eight writes for each RE, and shorten the latency by one cycle, which
the bound of 36 does not need. The table below gives the cells by unit at
``LANES`` = 4, from a synthesis of release 1.7's RTL that keeps the module
hierarchy (``make synth-units``, 7% more cells than the flat netlist of
20,126), against the plan's estimate.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Unit
     - Planned
     - Synthesized
   * - input, configuration, weight fetch and macro interfaces
     - 4,000
     - 1,431
   * - precoding lanes and the lane sum
     - 18,000
     - 10,254
   * - DFT and serializer
     - 8,000
     - 5,135
   * - block statistics
     - 4,000
     - 2,580
   * - sorter
     - 1,500
     - 684
   * - scaler and output
     - 3,500
     - 1,377
   * - control, reset and clock gates
     - 1,000
     - 102
   * - clock tree, hold and repair buffers
     - 10,000
     - after placement
   * - total
     - 50,000
     - 21,563

The planned size is corrected to about 30,000 placed cells. The plan's
figures were estimates made before any synthesis. A 16 x 12 complex
multiplier with its operand registers maps to about 2,300 cells, and the
whole engine at four lanes to about 20,000 cells, under 30,000 with the
buffers that placement, the clock tree and repair add. The plan's own limit
of five lanes leaves no room to approach 50,000 without adding logic that
serves no function.

12. Floorplan
=============

12.1 Outline
------------

The outline is an L: a bounding box 1.5 wide to 1 high, with a notch at the
northeast corner 40% of the width by 45% of the height, left for the
framer's packet buffer. The notch holds no row, cell, wire or supply shape.
For a height ``H`` and a core margin ``m`` of 1.08 um, the core of the L
covers 1.23 ``H`` squared less 5 ``m H`` plus 4 ``m`` squared, and the notch
floor lies at 0.55 ``H``. The die's corners are snapped to the site width
(0.054 um) in x and to the row height (0.27 um) in y.

The outline is sized from a utilization target of 54%, counted as the
floorplan check counts it: standard cells, spares and taps with the macros
over the L-shaped core, decap and fillers left out. The area is taken from
a routed build at ``LANES`` = 4 on the previous outline, so that the tree,
repair, hold and spare cells are in it: 12,544 um2 at 904 ps and about
12,617 um2 at 813.8 ps, of which 9,129.1 um2 are macros. Both grades keep
one outline, so the larger area sets it. At 54% it asks for a core of
23,365 um2 and so a height of 140.02 um, and the height is rounded up to
the row grid, so that utilization does not exceed the target, which gives
519 rows (140.13 um).

At 519 rows the weight row's channels would be 7.83 um, under the 8 um
that section 12.2 needs, so the weight row stops the outline short of the
target. The outline has 521 rows, the smallest L whose channels keep 8 um.
The table below gives it.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Value
   * - height, 521 rows
     - 140.67 um
   * - width
     - 211.032 um
   * - bounding box
     - 29,686 um2
   * - notch corner (x, y)
     - 126.630, 77.490 um
   * - core of the L
     - 23,598 um2
   * - weight channels
     - 8.046 um

The floorplan check holds both grades to this outline, and the
utilization over the L to at most 54.00% in each grade. The bound is
checked on the placed layout, with the grade's growth after placement
added (135 um2 at 904 ps and 130 um2 at 813.8 ps), and on the routed
layout. The items are named by stage and grade, for example
``utilization_placed_fhtx`` and ``utilization_routed_fhtx_1229``. The
routed layouts of run signoff-19 fill 53.15% of the L at 904 ps and
53.43% at 813.8 ps (section 15.1 gives the figures without the spares),
0.85 and 0.57 points under the target, which the weight row leaves out of
reach.

Synthesis runs at its highest effort and may use the kit's thin xp cells
(``NAND2xp33`` is 0.216 um wide against 0.324 um for ``NAND2x1``), and
repair in the layout may size cells to and from them too.

12.2 Macros and regions
-----------------------

The notch floor at 77.5 um lies under the 84 um height of the weight macros,
so none of them stands under the notch, and turned on their side their M4
pins have no access point. All six stand west of the notch edge, where the
core is 124.47 um wide. The macros take 100.32 um of that width, which leaves
24.15 um for three pin channels, one for each facing pair, with the backs of
neighbouring pairs abutting. The channels share that width, rounded down to
the site width, which gives 8.046 um and ends the row 0.012 um west of the
core's edge at the notch. A channel under 8 um would leave less than 6 um of
rows between the halos, and the macro stage stops there. The macros block
M1 to M4 only, so M5 to M7 route over them.

The weight row stands at the north of the west part, with the read pins at
its south end, so that the band below it and the strip under the notch form
one region along the south of the L. A row along the south edge was placed
once to compare, on the outline of release 1.1 with 9.05 um channels: its
easternmost macro separates the band above it from the strip under the
notch, and its placed setup slack at SS was -62.1 ps against +17.5 ps for
the north row. The floorplan follows the data flow from the west pins to
the notch edge, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - weight row, x 1.1 to 125.5, y 55.4 to 139.4
     - six weight macros in three facing pairs (bank A mirrored, bank B not),
       pins toward an 8.046 um channel that holds each pair's address, write
       and read registers
   * - west band, below the row
     - input register at the west pins, weight fetch, lanes and lane sum
       below the channel mouths
   * - inner corner
     - DFT, serializer, block statistics, sorter and scaler
   * - strip under the notch
     - the two grid macros as a facing pair with an 8 um channel at the
       strip's north edge (x 140.6 to 165.4, y 34.3 to 76.3), 14 um east of
       the notch edge, and the output register between them and the framer
       pins

12.3 Pins
---------

Pins are placed by script on the free stretches of their edges, found from
the macros in the layout, and 3 um inside them. The table below gives the
spans.

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - Ports
     - Edge
     - Span
     - Layers
   * - ``lm_*`` (133)
     - west, below the weight row
     - y 4.08 to 51.31 um
     - M4 and M6
   * - ``fh_*`` (69)
     - notch's vertical edge, x 126.630 um
     - y 78.69 to 87.39 um
     - M6
   * - ``scan_*``, ``rst_n``, ``scan_en``
     - south
     - x 4.08 to 72.19 um
     - M5 and M7
   * - ``clk``
     - south
     - x 76.19 to 206.95 um
     - M7

The easternmost weight macro stands 1.1 um behind the notch edge above the
notch corner and blocks M4 there, so the framer pins are on M6. They are
packed two M6 tracks apart from 1.2 um above the notch corner, so that their
port buffers and the output register sit in the strip under the notch, under
10 um from the pins. ``clk`` was moved after the global placement of release
1.1 to the mean x of the flops, which put it at x = 104.464 um, and both
grades keep it there, within the clock's span on the south edge.

12.4 Power grid
---------------

Signals route on M1 to M7, and M8 and M9 carry only the supplies. The grid
has M1 and M2 rails, straps on M5 (2.7 um pitch), M6 (5.4 um) and M7
(10.8 um), and a mesh on M8 (10.8 um) and M9 (21.6 um) whose M9 straps are
the block's supply pins. The M6 to M7 and M7 to M8 vias use a cut pitch of
0.078 um and the M8 to M9 vias 0.114 um, which the design rules need. The
SRAMs' M4 supply pins meet the M5 straps that pass over them, and this
connection is made for every orientation in which an SRAM stands (R0 and MY
here). Static IR drop is at most 3% per rail at the workload's power, with
6 mW for each 256x128 macro and 2 mW for each 256x32, scaled to the clock
in the 1228.8 MHz grade. Run signoff-19 measured 0.56% on VDD and 0.56% on
VSS in the 904 ps grade, and 0.62% and 0.63% in the 1228.8 MHz grade.

12.5 Vt mix and leakage
-----------------------

The routed layout is recovered to higher Vt where every scene keeps 15 ps of
setup and 13.5 ps of hold slack in the flow's own timing, or the worst slack
before recovery where that is less. The table below gives the cell count by
Vt and the leakage of the standard cells at TT before and after recovery,
for each grade, from run signoff-19. The limits are at most 32% SLVT and at
least 30% RVT by count, after recovery. The SRAMs add 1,031.2 uW by their
typical view.

.. list-table::
   :header-rows: 1
   :widths: 14 20 17 17 17 15

   * - Grade
     - Database
     - SLVT
     - LVT
     - RVT
     - Cell leakage
   * - ``fhtx``
     - before recovery
     - 3,624 (15.57%)
     - 5,161 (22.17%)
     - 14,489 (62.25%)
     - 23.4 uW
   * - ``fhtx``
     - after recovery
     - 401 (1.72%)
     - 4,440 (19.08%)
     - 18,433 (79.20%)
     - 8.7 uW
   * - ``fhtx_1229``
     - before recovery
     - 4,440 (18.47%)
     - 8,425 (35.05%)
     - 11,170 (46.47%)
     - 38.6 uW
   * - ``fhtx_1229``
     - after recovery
     - 837 (3.48%)
     - 6,868 (28.57%)
     - 16,330 (67.94%)
     - 16.5 uW

13. Speed grade at 1228.8 MHz
=============================

13.1 Level
----------

The level ``fhtx_1229`` is the engine at 1228.8 MHz (813.8 ps). It takes
the place of ``fhtx`` in the chip floorplan: the outline, the notch, every
pin's edge, layer, position and order, and the eight macros' places are
those of sections 12.1 to 12.3, and its abstract differs from the 904 ps
one in timing only. The clock pin stays at x = 104.464 um, where the 904 ps
placement put it, instead of moving to this grade's own register mass.

Both grades have the same RTL, at ``LANES`` = 4 with the pipeline of
section 7, so the PRB latency is 32 cycles in both (26.0 ns at 813.8 ps).
No register stage is added for the faster clock, whose setup slack at SS
is +19.6 ps on the recovered layout (run signoff-19). The sorter's
compare-and-shift stays one cycle on power alone.

13.2 Figures
------------

The table below gives the main figures of the two grades from run
signoff-19, a clean clone of commit 77413c8. The limits are those of the
requirements, the slack goals of each level's sign-off configuration
(15 ps of setup and 9 ps of hold) and the power goals of section 14, with
the SRAMs' power scaled to the clock for the IR drop (6.67 mW for each
256x128 macro and 2.23 mW for each 256x32 at 813.8 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``fhtx``
     - ``fhtx_1229``
     - Limit
   * - period
     - 904 ps
     - 813.8 ps
     -
   * - setup slack at SS
     - +24.0 ps
     - +19.6 ps
     - at least 0, goal 15 ps
   * - hold slack at FF
     - +11.3 ps
     - +10.2 ps
     - at least 0, goal 9 ps
   * - cells, synthesized and routed
     - 20,126 and 23,274
     - 20,758 and 24,035
     -
   * - utilization over the L
     - 53.15%
     - 53.43%
     - at most 54.00%
   * - SLVT and RVT after recovery
     - 1.72% and 79.20%
     - 3.48% and 67.94%
     - at most 32%, at least 30%
   * - cell leakage at TT, before and after recovery
     - 23.4 and 8.7 uW
     - 38.6 and 16.5 uW
     -
   * - static IR drop, VDD and VSS
     - 0.56% and 0.56%
     - 0.62% and 0.63%
     - at most 3%
   * - power at TT on the workload, ``power_mw``
     - 63.813 mW
     - 71.044 mW
     - at most 90% of release 1.2
   * - standard cells, ``power_mw - macro_power_mw``
     - 9.088 mW
     - 10.361 mW
     - at most 95% of release 1.2, and 12.98 or 15.07 mW
   * - macros, ``macro_power_mw``
     - 54.725 mW
     - 60.684 mW
     -
   * - REs per microsecond, workload
     - 132.86
     - 147.59
     - at least 92, and 99.5% of release 1.2
   * - PRB latency
     - 32 cycles (28.9 ns)
     - 32 cycles (26.0 ns)
     - at most 36 cycles

The faster grade's synthesis takes more SLVT cells, 12.80% of the netlist
against 9.90%. Both grades have the outline of section 12.1, and the
floorplan check holds each to its utilization bound.

14. Power
=========

14.1 Goals
----------

The block's power is sign-off's ``power_mw``, taken on the testbench's
workload at TT (0.70 V, 25 C) in mode ``func`` with the activity of a
simulation of the final netlist. It is the sum of the macros' power (``macro_power_mw``) and the
standard cells'. Each level's sign-off configuration holds three goals,
each bounded by a share of release 1.2's own figure from run signoff-12,
rounded toward the bound. The table below gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 12 15 14 15 14

   * - Goal
     - Share
     - ``fhtx``, release 1.2
     - ``fhtx`` bound
     - ``fhtx_1229``, release 1.2
     - ``fhtx_1229`` bound
   * - ``power_mw``, at most
     - 90%
     - 78.754 mW
     - 70.878 mW
     - 88.073 mW
     - 79.265 mW
   * - standard cells, ``power_mw - macro_power_mw``, at most
     - 95%
     - 13.867 mW
     - 13.173 mW
     - 16.068 mW
     - 15.264 mW
   * - ``bench_msps``, at least
     - 99.5%
     - 132.86
     - 132.196
     - 147.59
     - 146.853

The power is an average over the workload, so the throughput goal keeps a
slower schedule from passing as a saving. A further goal holds the
standard cells to at most 12.98 mW at 904 ps and 15.07 mW at 813.8 ps.
Section 13.2 gives the figures of run signoff-19.

14.2 Clock gates
----------------

The released RTL has 40 clock gates, each built as in section 10, with
``scan_en`` on its test enable, so that scan shift and capture clock every
register and macro behind them. Each spare group adds one more
(section 15.1). The table below gives the gates in front of the macros,
the output register and the lane path. The lane weight gates and the lane
sum's carry gate are generated only at a lane count other than 4, so the
released RTL has neither.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Gate
     - Behind it
     - Enable
   * - weight bank A
     - the bank's three ``fakeram_256x128`` macros
     - bank A active, or a configuration write pending
   * - weight bank B
     - the bank's three ``fakeram_256x128`` macros
     - bank B active, or a configuration write pending
   * - grid macro 0
     - its ``fakeram7_256x32`` macro
     - the macro's chip enable, high for a write from the serializer or
       a read by the scaler
   * - grid macro 1
     - its ``fakeram7_256x32`` macro
     - the macro's chip enable
   * - lane weight, one gate for each lane without a pair in every lane
       cycle (lanes 2, 3 and 4 at ``LANES`` = 5, none at 4)
     - the lane's 24-bit weight register in the weight fetch
     - the lane has a pair in the lane cycle that the weight is captured
       for
   * - output head
     - the 67-bit output register
     - reset, a beat in the first skid entry, or a new beat
   * - first skid entry
     - its 67-bit register
     - a beat in the second skid entry, or a new beat while the head or
       the first entry holds one
   * - second skid entry
     - its 67-bit register
     - a new beat while a skid entry holds one
   * - lane sum carry, at a lane count other than 4
     - the 62-bit carry of the lane sum (I and Q)
     - the lane sum keeps a partial antenna sum for the next cycle

A configuration write always goes to the inactive bank (section 4.2), so
the active bank's gate is open in every cycle and every read ahead of an
RE keeps its edge. The inactive bank is clocked only in the cycles of its
writes. The enables of the macro gates come from flops, and an assertion
in the weight fetch holds every weight macro's chip enable under its bank's
gate.

At ``LANES`` = 4 every lane has a pair in each of the eight lane cycles of
an RE, and each antenna's sum is finished in one cycle. At ``LANES`` = 5
the last of seven lane cycles has pairs for lanes 0 and 1 only, and lanes
2 to 4 keep their weight through their gate and their layer select through
a load enable, so their multipliers do not switch on products that the lane
sum drops.

14.3 Pipeline
-------------

The gates change no cycle of the schedule. The pipeline table of section 7,
the PRB latency of 32 cycles and the throughput of section 8 hold with
every gate in place.

14.4 Macro power
----------------

The macros' timing views charge 1.345 pJ on every clock edge, selected or
not, and most of what the macro gates save is that energy on the edges
they remove. Measured at release 1.3, at five lanes on the outline of 534
rows, the gates cut the macros' power by 10.3 mW at 904 ps and 11.4 mW at
813.8 ps, of the block's 11.3 and 12.5 mW (run signoff-13 against run
signoff-12). No build without the gates was made at four lanes. A compiled
SRAM's deselected clock energy can be lower, and the saving of the macro
gates would then be smaller. The macros' power also holds the 6 mW of each
256x128 macro and 2 mW of each 256x32 that sign-off adds to the views
(scaled to the clock at 813.8 ps), which no gate changes. In run signoff-19
the macros take 54.725 mW at 904 ps and 60.684 mW at 813.8 ps.

15. Spare cells and decap
=========================

Both grades carry spare cell groups and decoupling cells in their base
layers, so that a functional fix found after the base layers are made can
be wired in metal alone (fhtx integration notes, section 12). Neither kind
of cell changes the outline, pins, macro places, periods or function.

15.1 Spare groups
-----------------

The spare groups stand on a grid of 20 um tiles that starts at the core
origin, 1.08 um inside the die. They are placed after global placement and
before the scan chains are stitched. A tile gets one group where at least
20 logic cells lie within 16 um of its centre, and the group is placed at
that centre, or moved along its row segment where the centre lies near the
segment's end. Rows narrower than 10 um are SRAM channels, which take
groups of their own (below), and the SRAMs and the notch get none. The
table below gives the cells of one group, all in RVT.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gates of a small logic change
   * - ``INVx1``
     - 2
     - inversion, and the select of a multiplexer
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or functions, and with an inverter a two-input multiplexer
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a compare or parity bit
   * - ``BUFx2``
     - 1
     - drive for a long new net
   * - ``HB1xp67``, ``HB4xp67``
     - 1 each
     - short and long hold delay on a new short path
   * - ``SDFHx1``
     - 2
     - a new register of up to two bits, on the scan chains
   * - ``ICGx1``
     - 1
     - clock gate of the group's two flops
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - tie the group's inputs low, and the second flop's data input high

The mix serves a netlist edit of a few gates and one register. The kit has
no two-input multiplexer, so a select is built from an AOI22 or OAI22 and
an inverter. The hold buffers are there because a metal-only change can add
no cell, and a new short path must take its hold delay from the group. A
group of 18 cells stands in three rows and is about 3 um wide.

The SRAM channels carry groups too, named
``spare_ch<N>_<k>``: channel ``N`` counts from 0 at the west weight channel
to 3 at the grid pair's, and ``k`` from 0 at the channel's south end. A
channel group holds the same 18 cells, wired as a grid group, in six rows
about 1.6 um wide. It stands in the channel's middle sites and leaves a
lane of 2 um, room for a flop and a buffer, along each SRAM's pin edge,
where the address, write and read registers stand. A pin register that
detailed placement would put between the lanes keeps its row and the
rows beside it free of a group; global placement leaves some of these
registers over the SRAMs, so the spare stage finds them in a trial
legalization and then puts every cell back. The groups reach every row
of the channel that no grid group reaches, not only the rows that hold
cells at placement, because repair and the tree later put cells into
empty rows of a channel. From the southmost place left, each group is
placed as far north as still reaches it, with 1 um kept for rounding to
rows and sites. In run signoff-19 each weight channel takes three groups
and the grid pair's channel two, in both grades, and no logic cell in a
channel lies farther than 13.9 um at 904 ps and 14.1 um at 813.8 ps from
a spare of each kind.

The group's tie-low cell holds every input of the combinational cells and
the first flop's data input low. The combinational cells' outputs are left
open, and each flop's output drives the next scan input of its chain. All
cells are placed fixed. The combinational cells and the tie cells are
marked dont_touch, so no later stage sizes, removes or reuses them. The
flops and the clock gate are left to the clock tree builder like any other
sink and gate. The gate takes ``clk`` and has ``scan_en`` on its test
enable, and the flops take their clock from it.

The gate's enable comes from the second flop, whose data input is tied
high by the group's tie-high cell. At its first clock edge that flop's
output falls and closes the gate, which then stays closed in ``func``, so
the flops draw no clock power beyond the gate's clock pin. In ``shift``
the gate is open, and the flops shift on the scan chains, which take them
by location like every other flop, with the group's two flops kept next
to each other and the first ahead of the second. The first flop is never
reset, so its output must reach only the second flop's scan input, where
``scan_en`` low blocks it (run equiv-01). An enable tied low would do the same
in silicon, but the timer reads such a gate as closed in every mode, which
leaves the flops without a clock and the scan inputs after them
unconstrained (design review table, E6). A fix that needs a register moves the
gate's enable to the register's own enable, or high, and the flop's data
input to the new logic.

The spare check (``make check-spares`` on the placed layout in CI, ``make
check-spares-final`` on the final layout at sign-off) holds every group
present, fixed in its tile or in its channel's rows clear of the lanes,
tied and unused, with each first flop feeding only its second flop. For each kind of spare it also gives the largest
distance from any logic cell, in a channel or not, to the nearest spare
of that kind, and fails beyond 16 um, which is the half diagonal of the
20 um grid (14.1 um) and half a group's width. Clock tree buffers, tie
cells, decap, fillers and taps are not held. ``make check-spares-fault``
removes grid group ``spare_3_1`` from a copy of the placed layout, with
its flops taken out of their chain, and ``make
check-spares-channel-fault`` removes channel group ``spare_ch1_0``, at
the south end of the middle weight channel among its densest cells, and
``make check-spares-chain-fault`` stitches a functional flop between
``spare_3_1``'s two flops. Each passes only if the check then fails.

A grid group is placed only in a tile with 20 logic cells within reach,
so the number of groups follows the placement. The table below gives the
spares of each grade on the routed layout of run signoff-19, with
utilization over the L as the floorplan check reports it, with and without the spares. Decap
and fillers are not counted in either.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 16 16 28

   * - Grade
     - Groups, grid and channel
     - Cells
     - Utilization with spares
     - Utilization without spares
     - Farthest held cell from a spare
   * - ``fhtx``
     - 23 and 11
     - 612
     - 53.15%
     - 52.81%
     - 14.1 um (each kind that a group holds once), 13.9 um in a channel
       (XNOR2)
   * - ``fhtx_1229``
     - 24 and 11
     - 630
     - 53.43%
     - 53.07%
     - 14.1 um (each kind that a group holds once), 14.1 um in a channel
       (buffers)

15.2 Decap
----------

Decoupling cells are placed after global routing and before detailed
routing, because cells added after routing can break the spacing to wires
already on M1 and M2. The core is divided into bins of 10 by 10 um. In
every gap of at least 8 sites between two cells of a row outside the SRAM
channels, in a bin that holds logic, decap abuts the cell on the left, in that cell's Vt, widest
first (``DECAPx10``, ``x6``, ``x4``, ``x2`` and ``x1``). It takes half of
the gap where most of the bin's registers and clock gates belong to the
lanes or the lane sum, whose switching is densest, and an eighth of it
elsewhere. The rest of each gap stays free for hold repair on the routed
database, and plain fillers take what is left after routing.

The kit's decap cells are spacers to the placer, like the fillers. The ECO
stage therefore removes plain fillers by name and keeps the decap, and the
floorplan check's decap item requires the final layout to hold exactly as
many decap cells as the decap stage placed. ``make
check-floorplan-decap-fault`` sees that item fail on a copy of the final
layout without decap.

The kit has no Liberty view of its decap cells, so sign-off charges no
leakage for them and knows nothing of their capacitance, and the Vt mix
leaves them out like fillers. ``make decap-estimate`` estimates the
capacitance between VDD and VSS from the fins and gate length of each
cell's two devices in the kit's cell netlists, with the oxide thickness,
fin shape and overlap capacitance of the kit's typical model. Beside it,
it gives the capacitance switched in one cycle as P / (V\ :sup:`2` f),
from sign-off's power on the workload at TT and 0.70 V. Both figures are
estimates. Sign-off's IR check is static, and no dynamic drop is claimed
for the block, with or without the decap. The table below gives the
figures of each grade in run signoff-19.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 19 19

   * - Grade
     - Decap cells
     - Decap area (um2)
     - Decap capacitance, estimate (pF)
     - Switched in one cycle, block (pF)
     - Switched in one cycle, standard cells (pF)
   * - ``fhtx``
     - 5,715
     - 1,148.1
     - 14.4
     - 117.7
     - 16.8
   * - ``fhtx_1229``
     - 5,939
     - 1,137.1
     - 14.1
     - 118.0
     - 17.2

16. Clock tree
==============

The clock tree of both grades is planned from its sinks.
The tree is built after detailed placement over every register clock pin
and the eight SRAM clock pins, through the block's clock gates, the spare
groups' gates included. It is made of LVT buffers: x12 at the root and
at the head of each gated branch, x4 to x8 in the rest of the trunk, and
x4 to x8 at the leaves. Every gate's branch is balanced against the rest of
the tree, so that no gate stands as a leaf and the flops behind it are
clocked with the others.

16.1 Settings
-------------

The table below gives the tree's settings and the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Setting
     - Value
     - Reason
   * - slew aimed at at the clock pins, SS
     - 60 ps
     - Sign-off allows 60 ps at TT, where the tree reads about a third
       faster than at SS. A flop's clock-pin energy varies by under 2%
       between 20 and 80 ps, and the builder's own aim of 33 ps put x12
       buffers at most leaves.
   * - leaf buffers
     - x4, x6, x8
     - At 60 ps an x8 drives about 35 fF. The large cells then stand only
       at the root and in the trunk, where few of them switch.
   * - trunk buffers, root
     - x4 to x8, x12
     - x12 and x16 buffers in the trunk cost 0.07 mW in the tree-stage
       estimate of run tree-01, for nothing that sign-off asks of the
       tree. The root and each gated branch's head take the x12.
   * - sinks in a leaf cluster, most
     - 40
     - 40 clock pins of 0.45 fF and the wire of a 30 um cluster load an
       x8 to about 35 fF. Larger bounds gave the same power and more skew.
   * - span of a leaf cluster, most
     - 30 um
     - The span keeps a leaf's wire short where flops are sparse. Where
       they are dense, the count binds.
   * - skew bound
     - 30 ps
     - Skew that the builder spends on data paths saves more in repair
       than a tighter bound would save in hold cells (design review
       table, T5).
   * - wires
     - M4 to M7, estimated on M5
     - The tree's nets route above the cells' pins. The builder gives a
       non-default rule of double spacing to part of the trunk.

Repair after the tree leaves the tree's cells alone in this flow, and the
tree report on the final netlist counts whatever repair would change
(section 16.2).

16.2 Figures
------------

The tree report (``make tree-report``) gives the tree after the builder
and on the final netlist, and ``make signoff`` runs it. Repair after the
tree changed none of the tree's cells in either grade in run signoff-19,
so both reports give the same cells. The table below gives the final tree
of each grade in run signoff-19, with the clock network's power from
sign-off's power check on the workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fhtx``
     - ``fhtx_1229``
   * - tree buffers, x4, x6, x8 and x12
     - 356: 52, 235, 46 and 23
     - 318: 12, 186, 101 and 19
   * - leaf drivers, of them clock gates
     - 309, 48 of the 74 gates
     - 306, 49 of the 75 gates
   * - x12 buffers at leaves
     - none
     - none
   * - sinks under a leaf driver, most and mean
     - 30 and 12.2
     - 31 and 12.3
   * - levels of buffers above a sink
     - 5 to 7
     - 4 to 5
   * - clock wire, M2 to M7
     - 8,298 um, 2,388 um of it on M6 and M7
     - 9,032 um, 3,058 um of it on M6 and M7
   * - nets with a non-default rule
     - 28 of 431
     - 13 of 394
   * - insertion at SS, earliest, mean and latest
     - 232.7, 241.6 and 249.2 ps
     - 215.9, 226.5 and 231.8 ps
   * - insertion at FF, earliest, mean and latest
     - 129.1, 137.7 and 142.6 ps
     - 118.3, 128.9 and 133.5 ps
   * - spare flops against the mean, SS and FF
     - -7.7 to +4.8 ps, -8.5 to -0.8 ps
     - -10.6 to +5.3 ps, -10.5 to -1.2 ps
   * - clock slew at TT, most (sign-off)
     - 31.7 ps
     - 36.9 ps
   * - clock network's power (sign-off)
     - 1.610 mW (target 1.647)
     - 1.736 mW (target 1.969)

Sign-off's clocks check holds the port registers within 5% of the period
of the mean arrival, and it passes in both grades.

16.3 Spread over seeds
----------------------

Builds of one design differ in their tree because the placement moves
the sinks. No seed spread was run for release 1.7, and the released builds
keep the placer's own seed, so the figures of section 16.2 are those of
one placement. The runs below were made at five lanes on the outline of
534 rows and do not describe the released block. Run seeds-01 built
release 1.4's tree and release 1.5's, which is the tree of section 16.1,
over three placement seeds in each grade. The table below gives the range
of the standard cells' and the clock network's power over the seeds.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Range over three seeds (mW)
     - Release 1.4, ``fhtx``
     - Release 1.5, ``fhtx``
     - Release 1.4, ``fhtx_1229``
     - Release 1.5, ``fhtx_1229``
   * - standard cells
     - 13.040 to 13.162
     - 12.794 to 12.896
     - 15.005 to 15.159
     - 14.558 to 15.016
   * - clock network
     - 1.762 to 1.905
     - 1.506 to 1.601
     - 2.119 to 2.198
     - 1.715 to 1.994

At 904 ps every seed of the tree of section 16.1 met the clock network's
target of 1.647 mW. At 813.8 ps one seed's tree, with 407 buffers, missed
the target of 1.969 mW. Run seeds-02 built release 1.6 over the same three
seeds in each grade, and its clock network took 1.501 to 1.604 mW at
904 ps and 1.683 to 1.814 mW at 813.8 ps, within both targets. The
released 904 ps tree takes 1.610 mW, 0.037 mW under its target, with no
spread measured around it.
