.. ==========================================================================
.. interface.rst : ports, handshakes and reset of the fhtx block
.. ==========================================================================

####################################
Vihuela-FHTX interface specification
####################################

1. Interface
============

The fhtx block has one clock, one synchronous reset, a 128-bit valid/ready
input stream from the layer mapper, a 64-bit valid/ready output stream to the
fronthaul framer, and the scan ports. It has no addressable registers: the
only configuration state is the pair of weight banks, written by
configuration beats on the input stream. The formats of every beat and the
arithmetic behind them are given in the Vihuela-FHTX engine datasheet, sections 3
and 4.

2. Ports
========


All ports are synchronous to the rising edge of ``clk``. The port names are
fixed, because the sign-off limits match them by prefix.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 10 60

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``lm_valid``
     - in
     - 1
     - west
     - layer stream beat valid
   * - ``lm_ready``
     - out
     - 1
     - west
     - layer stream ready, driven by a flop
   * - ``lm_data``
     - in
     - 128
     - west
     - one RE or one configuration beat
   * - ``lm_cfg``
     - in
     - 1
     - west
     - the beat is a configuration beat
   * - ``lm_sym``
     - in
     - 1
     - west
     - first RE of an OFDM symbol
   * - ``lm_slot``
     - in
     - 1
     - west
     - first RE of a slot (implies ``lm_sym``)
   * - ``fh_valid``
     - out
     - 1
     - notch
     - framer stream beat valid, driven by a flop
   * - ``fh_ready``
     - in
     - 1
     - notch
     - framer stream ready, loads only the output skid buffer
   * - ``fh_data``
     - out
     - 64
     - notch
     - block floating point beat
   * - ``fh_last``
     - out
     - 1
     - notch
     - last beat of a PRB
   * - ``fh_sym``
     - out
     - 1
     - notch
     - first beat of a symbol
   * - ``fh_slot``
     - out
     - 1
     - notch
     - first beat of a slot
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs

A beat is transferred on a rising edge at which both valid and ready are
high. Every functional input goes to a flop near its pin and every output
comes from a flop, so no path runs from an input port to an output port.
``clk`` and ``scan_en`` are never registered. ``scan_en`` is distributed by a
buffer tree. In the RTL, ``scan_out`` is driven low and ``scan_in`` is
unread; the chains are stitched in the layout (Vihuela-FHTX engine datasheet, section 10).


3. Layer stream
===============

Each beat carries one RE or one configuration beat, in the formats of the
Vihuela-FHTX engine datasheet, section 3.2. The mapper may present a beat in any
cycle, and may change or withdraw a beat that has not been accepted.


``lm_ready`` is high in a cycle only when the engine can take a beat of
either kind in that cycle. Once high, it stays high until a beat is accepted
or the engine is reset. An accepted RE never waits behind another RE.

``lm_ready`` is held low before a beat for these reasons and no other:

* the lanes are busy with the previous RE;
* both grid macros hold a complete PRB whose reads are not finished, so
  no RE can be written;
* the next RE could be the last RE of a PRB while the sorted list of the
  previous PRB has not yet been copied by the scaler (the list of the new
  PRB would otherwise overwrite it);
* the engine is in reset or in the cycles after it (section 5).

A configuration beat leaves ``lm_ready`` high. The grid and sorted-list
interlocks act only after the framer has held ``fh_ready`` low, and for at
most 52 cycles after it is high again, while the scaler reads out the PRBs
that the stall held back. With ``fh_ready`` high the engine accepts an RE
every max(``ceil(32 / LANES)``, 8) cycles (11 at ``LANES`` 3, 8 at 4 and 5),
and two more after an RE that the fetch reads again (Vihuela-FHTX engine
datasheet, section 7).


4. Framer stream
================

Each PRB gives 16 beats in the format of the Vihuela-FHTX engine datasheet, section
3.8, in the order in which the PRBs' last REs were accepted.


``fh_valid``, ``fh_data`` and the flags come from the output register.
Once ``fh_valid`` is high, it and the data stay unchanged until the beat is
transferred. ``fh_ready`` loads only the two-entry skid buffer behind the
output register, so it reaches no deep logic. The scaler makes one beat
every three cycles, from three grid reads, so with ``fh_ready`` high a
PRB's beats leave three cycles apart. Beats held in the output register and
the skid buffer during a stall can leave on consecutive cycles once
``fh_ready`` is high again.


5. Reset
========

``rst_n`` is synchronous and active low. It is registered at its pin by one
flop for each group of units (input, weight fetch, lanes, lane sum, beam
path), and each of these flops drives its group through a buffer tree, so
every unit enters and leaves reset on the same edge and a short reset pulse
leaves no partial transfer between units. Reset clears the
control state (counters, valid bits, bank select, sorter, interlocks,
handshakes) and not the datapath registers or the SRAMs.

``lm_ready`` and ``fh_valid`` take the pin itself as well, so they are low
from the first rising edge that samples ``rst_n`` low, and no beat is
transferred on either stream while the logic behind it is in reset.
``lm_ready`` rises at the fifth edge after the first edge that samples
``rst_n`` high, so the first beat can be transferred at the sixth. A beat
transferred at the first low edge is in flight. ``fh_last``, ``fh_sym`` and
``fh_slot`` are low from the edge after the first edge that samples
``rst_n`` low until the first beat after reset, and ``fh_data`` is unspecified while
``fh_valid`` is low. A reset in mid-traffic drops every RE, PRB and output
beat in flight, and the weight banks keep their contents. The mapper is not
reset with the engine, so after reset the engine knows neither its place in
the symbol nor which bank holds complete weights. It therefore accepts REs at
the normal rate and discards them until the second ``lm_slot`` RE after
reset, which is processed. Configuration beats are written from the release
of reset on, so the bank that becomes active at the second ``lm_slot`` holds
a full slot of weights, and a weight word that has not been written since
power-up is never read into an output. The bank select is reset to bank A.


6. Requests that meet on one resource
=====================================

The table below lists every place where two requests can meet on one
address or resource, and the outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - an RE and a configuration beat
     - The stream carries one beat a cycle, so they never meet. The order
       of acceptance decides, as below.
   * - a configuration beat and the ``lm_slot`` RE
     - A configuration beat accepted in any cycle before the ``lm_slot`` RE,
       the cycle before included, is used from that RE on. One accepted
       after it is used from the next ``lm_slot`` RE on.
   * - two configuration beats for one antenna and group in one slot
     - The beat accepted later wins.
   * - a configuration write and a weight read on one macro
     - They never meet: writes go to the inactive bank and reads to the
       active one.
   * - a grid write and a grid read on one macro
     - They never meet: no RE is accepted while both grid macros hold a PRB
       that the scaler has not finished reading (section 3).
   * - the sorted lists of two PRBs in the sorter
     - The last RE of a PRB is not accepted until the scaler has copied the
       previous list (section 3), so a list is never overwritten before it
       is copied.
   * - a PRB cut short and the next PRB in the grid and statistics
     - The next PRB overwrites the cut one, which produces no output.
   * - a reset and a beat in flight
     - A beat transferred at the first edge that samples ``rst_n`` low
       is dropped, and none is transferred after it (section 5). A
       configuration beat accepted before that edge is written.

7. Port timing
==============

The table below gives the budgets outside the block, counted from the mean
clock arrival at the registers, in mode ``func``. In mode ``shift`` every
port has a budget of 4 ns of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Ports
     - Budget outside
     - Reason
   * - ``lm_*``
     - 490 ps
     - the mapper broadcasts to sixteen engines
   * - ``fh_*``
     - 320 ps
     - the framer sits next to the notch
   * - ``rst_n``
     - 450 ps
     - the reset is distributed over the chip
   * - ``scan_*``
     - 450 ps
     - the chains are timed in ``func`` too, through the scan inputs

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loads
4 fF.
