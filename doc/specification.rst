Tanzanite-RTP specification
===========================

Tanzanite-RTP is the ring-parameter regressor of the RICH trigger ASIC. It
receives the zero-suppressed hits of one 128 x 128 photodetector plane on a
64-bit stream at its west edge, folds them into 8 x 8 pixel tiles, runs a small
fixed-point network on a systolic array of 12 rows by ``COLUMNS`` INT8
multiply-accumulate cells, and sends up to seven ring centers and radii per
event on a 64-bit stream at its east edge. Every result frame leaves exactly
4,608 cycles after the event's last input word.

The block is one flat level, ``tanzanite``, on one clock, ``clk``, at 170 MHz
(5.88 ns). It holds ten single-port 256 x 64 SRAMs. Ports, fields and
registers are listed in the interface description (Tanzanite-RTP interface).
The floorplan, clocking and power grid are described in Tanzanite-RTP physical
design. The integration notes are in Tanzanite-RTP integration.

Normal operation
----------------

Events arrive one after another on the input stream. An event is a start word,
its hit words in row order and an end word. Configuration packets may be sent
between events. Each event is computed only after its end word has been
accepted. The block then schedules its frame header for the cycle exactly
4,608 cycles after that acceptance, and holds the input back (``in_ready``
low) whenever accepting more input could break that latency for some event.

In a sustained stream the array is the only limit, so the block accepts one
event every S cycles, where S is the fixed length of one event's schedule
(see `Schedule`_). At the built eleven columns S is 1,768 cycles, against the
required 1,861, and this holds for every event of up to S - 8 beats. At five
columns it holds for events of up to 1,927 beats (4,608 - S - Tout - D, less
one cycle of admission), and longer events are spaced further apart by the
backlog rule of `Admission`_.

Unit overview
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``tz_input``
     - Beat register, protocol checks and classification at acceptance,
       two-beat input buffer, admission control (drives ``in_ready``),
       configuration packet handling.
   * - ``tz_compressor``
     - Applies the time-over-threshold cut and folds hits into two 1,024-bit
       tile-row accumulators used in turn; writes the nonempty 8 x 8 tile
       masks of a closed tile row to the event's tile store, one per cycle.
   * - ``tz_tile_store``
     - Control of the two tile stores (one 64-bit mask per tile, 256 tiles)
       and their 256-bit nonempty vectors; the stores alternate between
       events.
   * - ``tz_gather``
     - Expands each tile mask into the 16 INT8 bin counts of layer 1.
   * - ``tz_array``
     - 12 x ``COLUMNS`` output-stationary INT8 array with 24-bit
       accumulators and a drain register in each cell.
   * - ``tz_requant``
     - Twelve lanes at the array's west edge: lane deskew, right shift with
       round-half-to-even, saturation, ReLU, and the byte write to the
       activation banks; 16-bit unsigned saturation for the head.
   * - ``tz_sequencer``
     - Event scheduling, the layer schedule, every SRAM address and one tap
       per cycle.
   * - ``tz_framer``
     - Four frame slots, ring selection and frame release at the fixed time.
   * - ``tz_config``
     - Weight writes, the descriptor table and the control registers.

Input stream
------------

A beat is 64 bits wide and carries two 32-bit words. Word 0 is in bits 31:0 and
is processed before word 1 in bits 63:32. A beat is transferred at a rising edge
of ``clk`` at which ``in_valid`` and ``in_ready`` are both high.

The word types and their fields are given in Tanzanite-RTP interface, section
Input words.

Events
~~~~~~

An event opens with a start word and closes with an end word. Hit words of an
event must come in non-decreasing row order. A hit outside an event, a start
word inside an event, an end word outside an event, a configuration header
inside an event, a hit whose row is lower than the row of the previous hit of
the same event, a configuration header with target 3, and a reserved type are
protocol errors. The offending word is dropped and counted, and has no other
effect. A start word that opens an event resets the row order check.

A hit sets its pixel's mask bit only if its ToT is greater than the control
register ``tot_cut``. A hit that fails the cut is not an error and still takes
part in the row order check. Two hits on one pixel set the same bit.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration header is followed by exactly ``length`` payload beats. Payload
beats are raw 64-bit data and are never decoded as words. A header in word 0
makes word 1 of the same beat ignored. The payload always starts with the next
beat.

The declared number of payload beats is consumed as payload even when the
header itself is dropped as an error (inside an event, or target 3), and word 1
of its beat is then ignored as well. Payload
beat ``i`` writes the 64-bit entry ``address + i`` of the target. Entries past
the end of the target are not written.

The targets and their entries are given in Tanzanite-RTP interface, section
Configuration targets.

A configuration header waits in the input buffer until every event accepted
before it has sent its frame. The payload is then written, one beat per cycle,
and applies to every later event. While the header waits, the input buffer
fills and ``in_ready`` falls.

Tile compression
----------------

The plane is divided into 16 x 16 tiles of 8 x 8 pixels. Tile ``(ty, tx)`` is
``(row / 8, column / 8)``, its index is ``16 ty + tx``, and a hit sets bit
``8 (row mod 8) + (column mod 8)`` of the tile's 64-bit mask.

Hits of one tile row are collected in a tile-row accumulator. When a hit that
passes the cut arrives in a higher tile row, the current accumulator is closed and the other
accumulator is opened. A closed accumulator writes its nonempty tiles to the
event's tile store, one per cycle, and is then free. If a hit needs an
accumulator while both are busy, that word and every later word wait. This
holds for word 1 of a beat whose word 0 has just closed a tile row; the beat
has already been accepted, so the wait is taken in the input buffer, and
``in_ready`` falls once the buffer is full. An end word closes the open
accumulator and completes the event's tile store once both accumulators have
flushed.

The nonempty vector marks the tiles written for the current event. A tile
whose bit is clear reads as an all-zero mask.

Network
-------

The network has three convolutional layers, each with kernel equal to stride,
and two fully connected layers. It has no bias. Activations are INT8, weights
are INT8, and every product is summed into a 24-bit two's complement
accumulator that wraps modulo 2^24.

.. list-table::
   :header-rows: 1
   :widths: 8 20 16 20 8 8 8

   * - layer
     - input
     - kernel, stride
     - output
     - positions P
     - taps T
     - groups G
   * - 1
     - 16 x 16 tiles x 16 bins
     - 1 tile, 1
     - 16 x 16 x 12
     - 256
     - 16
     - 1
   * - 2
     - 16 x 16 x 12
     - 2 x 2, 2
     - 8 x 8 x 12
     - 64
     - 48
     - 1
   * - 3
     - 8 x 8 x 12
     - 2 x 2, 2
     - 4 x 4 x 12
     - 16
     - 48
     - 1
   * - 4
     - 4 x 4 x 12 (192)
     - fully connected
     - 24
     - 1
     - 192
     - 2
   * - 5 (head)
     - 24
     - fully connected
     - 28
     - 1
     - 24
     - 3

A group is 12 output channels, one per array row. The head's third group has
rows for outputs 28 to 35, whose results are discarded.

Layer 1 inputs
~~~~~~~~~~~~~~

The 16 inputs of tile position ``p`` are the hit counts of its 2 x 2 pixel
bins. Tap ``t = 4 by + bx`` (``by``, ``bx`` from 0 to 3) is the number of set
mask bits at rows ``2 by`` and ``2 by + 1`` and columns ``2 bx`` and
``2 bx + 1`` of the tile, from 0 to 4.

Tap order
~~~~~~~~~

Layer ``l`` computes ``y[o][p] = sum over t of W_l[o][t] * x_l[p][t]`` for
output channel ``o`` and output position ``p``. Positions are numbered in
raster order, ``p = y * width + x``. The taps are ordered as follows.

- Layers 2 and 3: ``t = 12 (2 dy + dx) + i`` reads channel ``i`` of the
  previous layer's output at ``(2 y + dy, 2 x + dx)``.
- Layer 4: ``t = 12 q + i`` reads channel ``i`` at layer-3 position ``q``
  (``q`` from 0 to 15).
- Layer 5: ``t = i`` reads layer-4 output ``i`` (0 to 23).

Requantization
~~~~~~~~~~~~~~

Each accumulator ``a`` is shifted right by the layer's shift ``s`` (0 to 31,
from the descriptor table) with round-half-to-even.

- For ``s = 0`` the result is ``a``.
- Otherwise let ``f = floor(a / 2^s)`` and ``r = a - f 2^s``. The result is
  ``f + 1`` if ``r > 2^(s-1)``, ``f + (f mod 2)`` if ``r = 2^(s-1)``, and ``f``
  otherwise.

In layers 1 to 4 the result is saturated to the INT8 range and passed through
ReLU, so the stored activation is the result clamped to 0 to 127. In the head
the result is clamped to 0 to 65,535 (16-bit unsigned saturation).

Head and ring selection
~~~~~~~~~~~~~~~~~~~~~~~

The head gives seven ring candidates. Candidate ``k`` (0 to 6) has confidence
``h[4k]``, center x ``h[4k + 1]``, center y ``h[4k + 2]`` and radius
``h[4k + 3]``. Centers and radii are unsigned Q8.8 pixels measured from pixel
(0, 0), with x along the column and y along the row.

A candidate is a ring if its confidence is at least ``conf_threshold``. The
frame carries every ring, in falling confidence order; equal confidences go
in rising candidate order. The ring count is 0 to 7.

Result frames
-------------

A frame is one header word followed by one word per ring, in the formats of
Tanzanite-RTP interface, section Result frames. ``out_last`` is high with the
last word of the frame, which is the header when there is no ring.

Frames leave in the order of their events' end words.

Hit count
~~~~~~~~~

The frame header carries the event's hit count. A hit word is counted when
its beat is transferred while the event is open, the word is decoded as a
word, and it is not a protocol error (see `Events`_). Every such word goes on
to the tile compressor. A beat adds 0, 1 or 2. The count starts at zero with
the event's start word and is taken with its end word.

- A hit whose ToT fails ``tot_cut`` is counted, since the cut is applied in
  the compressor.
- A hit on a pixel that the event has already hit is counted again.
- A late hit (row lower than the previous hit's), a hit outside an event, a
  fill word, word 1 of a beat whose word 0 is a configuration header, and
  every payload beat of a configuration packet, including one whose header is
  dropped inside an event, are not counted.
- Other protocol errors inside an event (a second start word, a configuration
  header, a reserved type) do not change the count.
- While ``in_ready`` is low nothing is transferred, so back-pressure on either
  stream does not change the count.

The field is 16 bits wide and saturates at 65,535. A plane has 16,384 pixels,
so only an event that hits some pixels more than once can reach the limit;
the count never wraps. An event that a reset cuts short sends no frame, and
its count is lost with it.

Fixed latency and admission
---------------------------

Let the beat that holds an event's end word be transferred at rising edge
``k``. With ``out_ready`` high, the frame header is transferred at rising edge
``k + 4,608``, which is the first edge at which ``out_valid`` is high for that
frame. This latency does not depend on the number of hits.

Scheduling
~~~~~~~~~~

Events are computed one at a time, in order, each for exactly S cycles. When an
end word is accepted at edge ``k``, the event is given the start cycle

``start = k + max(D, B)``

where ``D = 128`` is the start delay and ``B`` is the array backlog, the number
of cycles until the array could start one more event (zero when it is idle).
The backlog then becomes ``start + S - k``. All head results are in the framer
by ``start + S``, and ring selection and framing take at most ``Tout = 48``
cycles.

The start delay covers the input buffer ahead of the end word (at most two
beats, each of which can wait up to 16 cycles a word for a tile-row
accumulator) and the final flush of two tile rows (up to 32 tile writes). An
event's tile store is therefore complete at its start cycle. A start word that
finds its tile store still in use by an earlier event waits in the input
buffer; this happens only while the earlier event's predecessor is computing,
and the backlog then sets the start.

Admission
~~~~~~~~~

``in_ready`` is registered. It is low while any of the following holds:

- the block is in reset, or the reset synchronizer has not yet released;
- the input buffer cannot take another beat (this covers a configuration
  header waiting for the pipeline to drain, a start word waiting for its tile
  store, and a word waiting for a tile-row accumulator);
- fewer than eight cycles have passed since the edge that accepted an end word
  that closed an event (so frames of up to eight words never overlap);
- all four frame slots are reserved;
- the backlog exceeds ``4,608 - S - Tout``.

At every other edge ``in_ready`` is high. The slot and backlog rules act
through registers, so ``in_ready`` rises up to two edges after a slot is
released or the backlog falls to the bound.

The last rule keeps every start early enough to meet the latency for any mix
of event lengths. A frame slot is reserved when an end word is accepted and
released after the frame's last word has been transferred, so it is held for
at least 4,609 cycles. In a sustained stream end words are at least S cycles
apart, so at most three earlier frames are held when an end word arrives and a
slot is always free, also for long events of 1,800 beats that stream in while
three frames wait. From six columns up, a burst of short events after an idle
period can fill all four slots for a few cycles, which only delays the next
end word. At five columns D + S (2,632) exceeds 4,608 - S - Tout (2,056)
after any event, so the backlog rule spaces accepted end words by at least
576 cycles (578 as built), and a burst never fills all four slots while
``out_ready`` is high.

East back-pressure
~~~~~~~~~~~~~~~~~~

``out_ready`` enables the framer's output registers directly, and an empty
output register loads regardless. While it is low the word on ``out_data`` is
held. A frame that is held past its release cycle
is sent as soon as the port allows, and later frames queue behind it in order,
so their latency exceeds 4,608 cycles. Admission stops when all four slots are
reserved, so no frame is ever lost or repeated. The fixed latency holds only
while ``out_ready`` is high.

Schedule
--------

The sequencer runs the five layers back to back. In each layer it runs the
groups in turn, and for each group the passes in turn. A pass computes
``COLUMNS`` consecutive positions, one per column, and lasts
``L = max(T, 2 COLUMNS)`` cycles, because each row drains one finished sum
every second cycle while the next pass runs. The last pass of a layer may leave
columns idle. Each layer ends with one drain step (a first-tap marker with zero
operands) and a fixed gap for the array fill, the drain, the lane deskew, the
requantization and the bank write. The whole layer overhead is ``K = 80``
cycles.

``S = sum over layers of G * ceil(P / COLUMNS) * max(T, 2 COLUMNS) + 5 K``

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 12 14 14

   * - COLUMNS
     - layer 1
     - layer 2
     - layer 3
     - layer 4
     - layer 5
     - S
     - 20,480 / COLUMNS
   * - 5
     - 832
     - 624
     - 192
     - 384
     - 72
     - 2,504
     - 4,096
   * - 6
     - 688
     - 528
     - 144
     - 384
     - 72
     - 2,216
     - 3,413
   * - 7
     - 592
     - 480
     - 144
     - 384
     - 72
     - 2,072
     - 2,925
   * - 8
     - 512
     - 384
     - 96
     - 384
     - 72
     - 1,848
     - 2,560
   * - 9
     - 522
     - 384
     - 96
     - 384
     - 72
     - 1,858
     - 2,275
   * - 10
     - 520
     - 336
     - 96
     - 384
     - 72
     - 1,808
     - 2,048
   * - 11
     - 528
     - 288
     - 96
     - 384
     - 72
     - 1,768
     - 1,861
   * - 12
     - 528
     - 288
     - 96
     - 384
     - 72
     - 1,768
     - 1,706

``COLUMNS`` is therefore limited to 5 to 11. At 12 columns S exceeds the
required interval. Every layer has at most 192 taps, so no accumulator can
wrap: the largest sum of products is 192 x 127 x 128, far inside 2^23. The
specification limits a layer to 512 taps.

Memories
--------

Each SRAM sits in the wrapper ``tz_sram``, which registers every input and the
read data at the macro. The weight banks and tile stores are written in whole
words, so their byte mask pins (``A_BM``) are tied high. An activation bank is
written in half words, and its wrapper registers the two half-word enables of
the write and drives each enable to the 32 mask pins of its half. A read therefore returns three cycles after the address
leaves its source, plus the transport registers on long paths
(``TRANSPORT_STAGES``). The sequencer uses one fixed read latency for every
bank.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - instance
     - contents
   * - ``u_tile_store0``, ``u_tile_store1``
     - tile masks of one event each, at address ``16 ty + tx``
   * - ``u_act_bank0`` to ``u_act_bank3``
     - activations; pairs {0, 1} and {2, 3}
   * - ``u_weight_bank0`` to ``u_weight_bank3``
     - weights, written only by configuration

Weight layout
~~~~~~~~~~~~~

Weights are stored as 12-byte rows, one row for each tap of each group, packed
without gaps. Row ``n`` holds byte ``r`` = ``W_l[12 g + r][t]`` for
``n = base_l + g T_l + t``, with ``base`` = 0, 16, 64, 112 and 496 for layers 1
to 5. The 568 rows take 6,816 bytes. Row ``n`` starts at byte ``12 n`` of the
weight space.

Byte ``b`` of the weight space is byte lane ``b mod 8`` (bits
``8 (b mod 8) + 7`` to ``8 (b mod 8)``) of weight word ``floor(b / 8)``. Weight
word ``w`` is entry ``w`` of configuration target 0 and lies at address
``floor(w / 4)`` of ``u_weight_bank(w mod 4)``. A row spans two consecutive
words, which lie in different banks, so one tap reads two banks.

Activation layout
~~~~~~~~~~~~~~~~~

Each layer's output is stored in the order that the next layer reads it. For
each input position ``q`` of the next layer there is a window of ``W`` 64-bit
words holding its taps in tap order, byte ``t`` of the window at lane
``t mod 8`` of word ``floor(t / 8)``. ``W`` is 6 for the inputs of layers 2 and
3, 24 for layer 4 and 4 for layer 5 (24 bytes used, padded to an even count).

Word ``j`` of window ``q`` lies in bank ``(q + j) mod 2`` of the pair, at address
``floor((q W + j) / 2)``. Layer 1 writes pair {0, 1}, layer 2 pair {2, 3},
layer 3 pair {0, 1} and layer 4 pair {2, 3}; layer 5 writes to the framer.

The 12 channel bytes of one output position go to 12 consecutive bytes of a
window, which span two consecutive words. Those lie in different banks of the
pair, so each output position is written as two masked words in one cycle.
The columns of one pass that read in the same cycle are paired as ``2i`` and
``2i + 1``; they read the same word index of adjacent windows, which also lie
in different banks.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome
   * - configuration and events in flight
     - The header waits until every earlier event has sent its frame; its
       writes apply to all later events.
   * - tile stores
     - Event ``n`` uses store ``n mod 2``. The compressor writes one store
       while the gather reads the other. A start word waits for its store.
   * - tile-row accumulators
     - Two are used in turn; a hit that needs a third waits.
   * - weight banks
     - Written only while no event is in flight; read two banks per tap.
   * - activation bank pairs
     - A layer reads one pair and writes the other; each bank gets at most one
       access per cycle, checked by an assertion.
   * - frame slots
     - Four, reserved at the end word, released after the last word.
   * - east back-pressure
     - The current word is held; later frames queue in order and none is lost
       or repeated.

Clocks and clock gating
-----------------------

``clk`` is the only clock. Register groups that hold their value in most
cycles are clocked through clock gates (``tz_clock_gate``). A gate is open in
every cycle in which its group, clocked freely, would load a value other than
the one it holds, so gating changes no register value, no memory access and no
cycle at the ports. Where a free-clocked group would load values that nothing
reads, its next value holds outside its load condition, so that the rule
holds there too. Groups that load only in the cycles in which their gate is
open, and whose load select is the gate's own enable, have no hold
multiplexer: they load the presented value at every edge of their gated clock,
and the gate alone holds them. These are the memory wrappers' address, write
data and half-word enables, the column feeders' ``next_word`` and the
requantize write words. Their value in every cycle is the value presented at
their last load, as in release 1.3. Each enable is a register output or a decode of one or two
gate levels of registers, because the gate's latch closes at the rising edge
and the gate lies ahead of its registers in the tree. Every enable has a
defined value in the first cycle after reset. Groups of fewer than about eight
flip-flops stay on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 30 10 36 12

   * - registers
     - flip-flops
     - gate enable
     - open (workload)
   * - array operand and accumulator registers, one gate for each column
       (``weight_reg``, ``act_reg``, ``first_reg``, ``acc``)
     - 5,412
     - ``column_enable``: the column holds a valid position or drains
     - at most 76%
   * - drain registers, one gate for each row and group of four columns
     - 3,168
     - the row's drain window: from the cycle after the first-tap marker
       reaches the row's column 0, for 2 x ``COLUMNS`` cycles, narrowed by
       four cycles at each end for each group further east, and every
       window from reset until the drain count runs out
     - 13 to 49%
   * - column feeders ``next_word``, one gate for each column pair
     - 704
     - the pair's load
     - 6%
   * - column feeders ``current_word``, one gate for each column
     - 704
     - the column's advance, or the eight cycles of zero shifts after it
     - 45%
   * - weight staging and row skew data bits
     - 720
     - a valid weight row, and 13 cycles after it
     - 76%
   * - memory wrapper address
     - 8 each
     - the access request
     - 6 to 33%
   * - memory wrapper write data, and the two half-word enables of an
       activation bank
     - 64 or 66 each
     - a write request
     - 1 to 14%
   * - memory wrapper output register
     - 64 each
     - the registered read enable, one cycle later
     - 3 to 32%
   * - memory wrapper transport register
     - 64 each
     - the output register's enable, one cycle later
     - 3 to 32%
   * - tile-store occupancy vectors
     - 512
     - a clear or a tile write of that store
     - 2%
   * - input unit beat state, entries, header, payload and counts
     - 311
     - ``in_ready``, a full entry, a payload beat or a counted word
     - 4 to 27%
   * - configuration and descriptor registers
     - 123
     - a configuration write
     - 4%
   * - compressor control, word stage, flush pick and tile write
     - 188
     - words waiting, a flush or a tile write
     - 3 to 10%
   * - compressor accumulators
     - 2,048
     - a word put into that accumulator
     - not counted
   * - gather taps and bin counts
     - 576
     - layer 1 (``layer`` = 0)
     - 37%
   * - requantize lanes, from the first rounding stage to the deskew stages
     - 978
     - 2 x ``COLUMNS`` + 17 cycles after each first-tap marker
     - 68%
   * - requantize settings (shift, head flag, rounding masks)
     - 100
     - the cycle after the layer's shift or head flag changes
     - under 1%
   * - requantize write words and addresses
     - 148
     - a position write
     - 18%
   * - sequencer window line and pending start times
     - 112
     - 15 cycles after a new count, or an accepted event
     - 10% and under 1%
   * - frame-slot storage, metadata and ring order
     - 2,080
     - the slot's reservation, its head values or its ranking
     - not counted

The open fractions were counted in the workload run on the RTL, for the gates
that revision 1.2 added. These stay on the
free clock: the memory wrappers' ``memory_enable``, ``write_enable`` and
``read_enable``, which must load the 0 that ends an access and which the reset
clears at once, so that the macro never takes an address or data that the edge
of a reset's assertion left behind; the first-tap
markers of the array and the row skew, which must clear to zero during a
reset; the gate enables and their counters; the output registers of the east
port, whose load ``out_ready`` enables; and the delay lines and read
addresses of the sequencer, which change in nearly every running cycle.

A gated group with an asynchronous reset resets while its gate is shut.
Groups without a reset are flushed instead. The windows of the feeders and the
weight staging are open from reset until the values that the reset left have
shifted out and zeros follow them, those of the requantize lanes until the
first marker, and every drain window until the drain count has run out, for
the first 2 x ``COLUMNS`` - 1 edges after the internal reset is released in
row 0 and one edge more in each further row. A gate's test enable is
``scan_en``, so every gate is open in scan shift.

Gated groups have simulation checks in their modules. Where a group's next
value is selected between new data and the held value by the gate's own
enable, the held value is by construction the next value whenever the gate is
shut, so a check conditioned on that enable can never fail. Such a group is
compared instead, at every rising edge after reset, with a copy that loads the
same next value on the free clock. Because the copy does not use the gate, a
gate that opens a cycle late, or not at all, makes the group differ from it.
The groups that the gate alone holds are compared with the values presented at
their last load, taken on the free clock, so that a fault in the load select
or a gate that is stuck open is found as well.

These checks are quiet while the internal reset is asserted or ``scan_en`` is
high, and drop their copy or last load there. The gather bin counts have no
reset, so their check follows ``scan_en`` alone. In scan shift every gate is
open, so a gated group loads at every edge, and a reset between two shift
edges clears the registers but not the copies. A check compares again from
the first edge after both are released, or from the first load or request
after them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - compared with
   * - memory wrapper address
     - the ``address`` presented with the last access request (``enable``)
   * - memory wrapper write data and half-word enables
     - the ``write_data`` and ``write_halves`` presented with the last write
       request (``enable`` and ``write``); the tied mask pins of the weight
       banks and tile stores are not compared
   * - column feeders ``next_word``
     - the word of the read pair taken at the pair's last load, which comes
       ``p`` cycles after ``feed_load`` for pair ``p`` (unless a reset or a
       scan shift comes between)
   * - requantize write words and addresses
     - the words, half-word enables and addresses presented with the last
       position write (``position_write``)
   * - tile-store occupancy vectors, input unit beat state, entries, header,
       payload and counts, configuration and descriptor registers, compressor
       word stage, flush pick and tile write, gather bin counts, sequencer
       pending start times, frame-slot ring order
     - a free-clocked copy of the group

The other checked groups are the weight staging and row skew, the column
feeders' ``current_word``, the drain registers, the memory wrapper output and
transport registers, the compressor control, the gather taps, the requantize
settings and lanes, and the sequencer window line. Their next values do not
hold by construction, and their checks take the first form. At every rising
edge at which the gate is shut and ``scan_en`` is low, the value that the group
would load with a free clock must equal the value it holds. That form finds a
group that changes outside its enable, but not a fault in the gate's own path.
The array's operand and accumulator registers, the compressor's tile-row
accumulators and the frame slots' metadata and candidate words have no
check of their own, so the side-by-side comparison alone covers them.

The checks are active in every testbench run on the RTL. The netlists keep the
registers but not these next-value nets, so the gate-level runs have no such
checks.

Timing budgets
--------------

``clk`` has a period of 5.88 ns (170 MHz) at the slow corner (1.08 V, 125 C).
Setup is checked with 0.2 ns of clock uncertainty and hold with 50 ps, both
with 5% early and late derates on cells and wires, and hold is met at the fast
corner (1.32 V, -40 C) as well. Scan shift runs at 20 ns. Until release 1.2
the period was 6.45 ns (155 MHz). Latency and interval are fixed in cycles, so
a frame now leaves 27.1 us after its event's end word instead of 29.7 us, and
the sustained interval of 1,768 cycles takes 10.4 us, about 96,000 events a
second instead of 87,700.

A path between two registers has 5.88 - 0.2 = 5.68 ns less the setup of the
capturing register. The port budgets are the neighbours' clock-to-output and
wire delays, which do not shrink with the period, so they stay at 2.9 ns on
the west interface and 2.6 ns on the east interface and count from the mean
clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - path class
     - budget at 5.88 ns
     - how it is met
   * - accumulate loop (operand and accumulator registers through the
       multiplier to the accumulator)
     - 5.68 ns less register setup
     - One cycle, with no multicycle or false path. The first-tap marker
       drives 48 loads (the accumulator clear and the drain select) as in
       release 1.2. The worst cell keeps +0.495 ns after routing (run r48), so
       its loads were not split.
   * - memory read (``A_DOUT`` to the wrapper's output register)
     - 5.68 ns less the derated access time, the output register's setup and
       the wire, plus the memory clock's lead on that register
     - Each ``A_DOUT`` pin drives its output register alone, with no buffer
       between (all 640 in run r48), and the memory clock leads the register
       by at least 0.40 ns after derates (`Memory clock advance`_).
   * - memory inputs (wrapper input registers to ``A_MEN``, ``A_WEN``,
       ``A_REN``, ``A_ADDR``, ``A_DIN``, ``A_BM``)
     - 5.68 ns less the memory clock's advance and the memory's setup
     - More than 2.5 ns of slack at the largest advance allowed (`Memory clock
       advance`_).
   * - west input to first register (``in_data``, ``in_valid``)
     - 5.88 - 2.9 - 0.2 = 2.78 ns
     - The input unit's beat register and next-state logic sit at the west
       pins. No register slice is placed in front of the input buffer,
       because ``in_ready`` must keep release 1.2's behaviour cycle for cycle
       (Tanzanite-RTP design review, row S1).
   * - last register to west output (``in_ready``)
     - 2.78 ns
     - ``in_ready`` is a register at the west pins.
   * - last register to east output (``out_data``, ``out_valid``,
       ``out_last``)
     - 5.88 - 2.6 - 0.2 = 3.08 ns
     - Every east output comes from a register.
   * - ``out_ready`` to the framer's output registers
     - 3.08 ns
     - ``out_ready`` drives the load enable of those registers directly.
   * - clock gate enables
     - 5.68 ns less the delay from the gate to the leaves of its subtree
     - The gate's latch closes at the clock edge at the gate, ahead of its
       registers. Each enable is a register output or a decode of one or two
       gate levels (`Clocks and clock gating`_).
   * - every other path
     - 5.68 ns less register setup
     - A path that kept less than the 0.57 ns that the period loses at
       6.45 ns is shortened in the RTL first (a register stage inside the
       fixed latency, a duplicated register of high fan-out), then by
       placement and sizing.

A register stage inside the fixed latency moves an internal stream by whole
cycles and leaves the ports as they were. The side-by-side check compares the
ports in every cycle and each internal stream in order at a cycle offset that
the change declares and that stays constant through every run
(``tests/side_by_side/offsets``).

Memory and register figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of the memory paths use these figures from the kit's Liberty
views of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (slow 1.08 V, 125 C and fast
1.32 V, -55 C, the only fast view that the kit gives) and of the standard
cells (slow 1.08 V, 125 C and fast 1.32 V, -40 C). A largest value is the
largest entry of the rising and falling tables of the arc. Where a figure is
read at a point of its table, the point is given.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - value
     - view, arc
   * - memory access, slow corner
     - 5.226 ns at 0.19 ns clock transition and 5 fF load, 5.49 ns with the
       late derate; 5.271 ns (5.53 ns derated) at the clock limit of 0.3 ns
       and 10 fF
     - memory slow, ``A_CLK`` to ``A_DOUT`` ``rising_edge``, ``cell_rise``
       (the slower edge)
   * - memory access, fast corner
     - at least 1.850 ns, 1.757 ns with the early derate
     - memory fast, ``A_CLK`` to ``A_DOUT`` ``rising_edge``, ``cell_fall``,
       smallest entry
   * - memory input setup, slow corner
     - at most 0.974 ns on ``A_MEN``, 0.970 ns on ``A_WEN``, 0.646 ns on
       ``A_REN``, -0.073 ns on ``A_ADDR``, -0.308 ns on ``A_DIN`` and
       ``A_BM``
     - memory slow, ``setup_rising`` against ``A_CLK``, largest entry
   * - memory input hold, fast corner
     - at most 0.642 ns on ``A_ADDR``, 0.493 ns on ``A_REN``, 0.482 ns on
       ``A_MEN`` and ``A_WEN``, 0.479 ns on ``A_DIN`` and ``A_BM``
     - memory fast, ``hold_rising`` against ``A_CLK``, largest entry
   * - output register setup, slow corner
     - 0.33 ns at 0.07 ns data and 0.10 ns clock transition; 0.36 ns at the
       sharpest clock edge of the table
     - ``sg13g2_sdfrbpq_1`` slow, ``D`` ``setup_rising`` against ``CLK``,
       ``fall_constraint`` (the larger)
   * - output register hold, fast corner
     - at most -0.047 ns for clock transitions up to 0.3 ns
     - ``sg13g2_sdfrbpq_1`` fast, ``D`` ``hold_rising`` against ``CLK``
   * - input register clock to output, slow corner
     - 0.478 ns at 0.2 ns clock transition and 23 fF, 0.50 ns with the late
       derate
     - ``sg13g2_sdfrbpq_1`` slow, ``CLK`` to ``Q`` ``rising_edge``,
       ``cell_rise``

Memory clock advance
~~~~~~~~~~~~~~~~~~~~

Each memory clock is a branch of the tree that is built to reach the memory
before the memory's own output registers. The lead is the early-derated
arrival at the output registers less the late-derated arrival at ``A_CLK``,
both counted from the last tree cell that the two branches share, since the
common part cancels. The read path then meets its budget when

``lead >= derated access + output register setup + buffer and wire - 5.68 ns``

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - case
     - access
     - setup, buffer and wire
     - lead needed
   * - output register on the pins, 0.19 ns clock transition
     - 5.49 ns
     - 0.33 ns
     - 0.14 ns
   * - the same with a 0.18 ns buffer on the read data, as in release 1.0
       (run s06)
     - 5.49 ns
     - 0.51 ns
     - 0.32 ns
   * - buffer, 0.3 ns clock transition at the memory, 10 fF, sharp register
       clock
     - 5.53 ns
     - 0.54 ns
     - 0.39 ns

The lead must therefore be at least 0.40 ns after derates at the slow corner,
which covers a buffer on the read data even at the transition limit. The tree
aims at 0.45 ns after derates before routing, 0.05 ns over the minimum,
because routing added 0.02 to 0.26 ns to every lead once each branch drove
its own wire to the memory (run r53), and at most 0.60 ns before derates,
which keeps the advance under its limit after routing.

The advance is the mean register clock arrival less the arrival at
``A_CLK``, without derates, at each corner. It must lie between 0 and 0.7 ns.
The memory's inputs set the upper limit. They are launched by the wrapper's
input registers on the register tree, so every nanosecond of advance comes off
their setup slack. At 0.7 ns, with the largest setup of ``A_MEN`` (0.974 ns)
and the derated clock to output of its register (0.50 ns), the path keeps
5.68 - 0.7 - 0.974 - 0.50 = 3.51 ns less its wire, the launching register's
place in the tree and the derates on the two branches. In run r48 the worst
memory input keeps +2.797 ns (``A_MEN`` of ``u_weight_bank2``, whose clock
advances 0.646 ns), so the limit leaves more than 2.5 ns. ``A_WEN`` and ``A_REN`` keep as much or
more, and address, data and mask, whose setup is below zero, more still. An
earlier memory clock adds to the hold slack of every memory input.

Read hold is checked at the fast corner, where the word that a memory clock
edge launches must reach the output register after that edge. The hold slack
is
1.757 + 0.047 - 0.05 = 1.754 ns less the memory clock's lead under the hold
derates (register late, memory early). The fast-corner leads of run r48 are at
most 0.269 ns with the setup derates, and the hold derates add an estimated
0.05 ns, so read hold keeps more than 1.4 ns. Even a lead of the full 0.7 ns
would leave about 1.0 ns, and the fast corner's advance is about 0.4 of the
slow corner's.

``make clock-arrivals`` (on the routed layout) and ``make clock-arrivals-cts``
(after the tree, with estimated wires) fail a memory whose lead after derates
is below 0.40 ns at the slow corner, or whose advance lies outside 0 to
0.7 ns at either corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - memory (run r48, routed)
     - lead after derates, slow corner
     - lead after derates, fast corner
   * - ``u_act_bank0``
     - 0.519 ns
     - 0.223 ns
   * - ``u_act_bank1``
     - 0.632 ns
     - 0.269 ns
   * - ``u_act_bank2``
     - 0.536 ns
     - 0.226 ns
   * - ``u_act_bank3``
     - 0.527 ns
     - 0.222 ns
   * - ``u_tile_store0``
     - 0.534 ns
     - 0.228 ns
   * - ``u_tile_store1``
     - 0.544 ns
     - 0.231 ns
   * - ``u_weight_bank0``
     - 0.604 ns
     - 0.257 ns
   * - ``u_weight_bank1``
     - 0.515 ns
     - 0.218 ns
   * - ``u_weight_bank2``
     - 0.581 ns
     - 0.248 ns
   * - ``u_weight_bank3``
     - 0.619 ns
     - 0.269 ns

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (run r48, routed)
     - slow corner
     - fast corner
   * - lead after derates
     - 0.515 to 0.632 ns
     - 0.218 to 0.269 ns
   * - advance on the mean register arrival
     - 0.537 to 0.670 ns
     - 0.231 to 0.295 ns

Run r40 builds the tree of the flow on release 1.2's RTL at 5.88 ns with each
memory clock on its own branch. No endpoint of the memory read class is below
zero after the tree.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. Reset clears every event, frame, buffer, error count, hit
count and the tile-row accumulators, and returns the descriptor table and the
control registers to their reset values. The contents of the SRAMs, including the
weights, are kept.

While the block is in reset, and until the synchronizer releases it,
``in_ready``, ``out_valid`` and ``out_last`` are low, so no port accepts or
offers a transfer. With the release meeting its recovery arc, ``in_ready`` is
first sampled high at the fifth rising edge after ``rst_n`` rises, so the
first beat is taken there at the earliest. The block has one clock domain, so
a reset always resets the whole block.

A reset during a configuration packet loses the payload beats still in the
input buffer, where a waiting header keeps its whole packet, and those
accepted at the last four rising edges before it, whose memory writes have not
yet been made. Weight words outside the packet are kept. A packet cut by a
reset must be sent again.

Test
----

Every flip-flop but the two of the reset synchronizer is a scan flip-flop, in
16 chains from ``scan_in`` to ``scan_out``. Scan shift runs at 50 MHz with
``scan_en`` high. While ``scan_en`` is high, the internal reset follows
``rst_n`` directly and bypasses the synchronizer, so that shifting never resets
a flip-flop. The synchronizer flops have their input tied high and are cleared
only by ``rst_n``. In functional operation ``scan_en`` must be low.

In scan shift every clock gate is open (Clocks and clock gating), so every
chain shifts on every edge. The memory wrappers' enable and write flags are
scan flip-flops and the memory clock runs, so scan shift writes shift data
into every SRAM, the weight banks included. The weights must be loaded again
after a scan test.

Implementation
--------------

The RTL is frozen with ``COLUMNS`` = 11 and ``TRANSPORT_STAGES`` = 1. S is
then 1,768 cycles. The column count was set from the trial synthesis count,
108,152 cells at 11 columns and 101,098 at 10 with the memories included,
because 11 came nearest the planned 107,000 cells. The plan counts placed
cells, however, and the flow swaps in scan flip-flops and adds tie cells,
buffers and the clock tree after synthesis. The planned size of about 107,000
placed cells and about 1.9 mm2 is therefore corrected to what the layout
holds. ``COLUMNS`` stays at 11, on which the outline and the signed-off layout
rest.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - standard cells
     - planned
     - layout
     - run
   * - cells after synthesis
     -
     - 108,122
     - s06
   * - cells placed
     - about 107,000
     - 129,564
     - s06
   * - area after synthesis
     -
     - 1.855 mm2
     - r21
   * - area at the start of placement
     - about 1.9 mm2
     - 2.324 mm2
     - r21

The outline was fixed at the freeze from the measured starting utilization of
62% at 1.4:1, wider east-west: a core of 2,712 x 1,937 um in a die of 2,732 x
1,957 um (5.347 mm2). The floorplan, the power grid and the clock tree are
described in Tanzanite-RTP physical design. Later RTL changes need a reason
from a report, a review or a failing test.

Area budget
~~~~~~~~~~~

The starting utilization is measured on the floorplan database, which holds
the synthesized cells with their scan flip-flops, the tie cells, the tap
cells and the spare field, by the project's outline check. The core of
2,711.52 x 1,935.36 um (5,247,770 um2) holds 3,253,600 um2 at 62.0%. The ten
memories take 931,800 um2 of it, so the standard cells may take at most
2,321,800 um2 on the floorplan database. Release 1.4 aimed at 2,305,000 um2
(61.7%) to keep room for a spare-cell field, and started at 2,292,498 um2
(61.44%, run r61). The check also fails below 61.0% (2,269,300 um2 of cells),
where the frozen outline would be larger than the logic needs.

Only cells that exist at the floorplan count towards this figure. Port
buffers, repair and hold buffers, the clock tree and the diodes of antenna
repair are added later and count towards the sign-off area and the power. In
release 1.3 they added 22,892 um2 (run r48: 2,378,871 um2 at the floorplan, 2,401,763 um2
routed). A start at the limit with the same later cells ends at 2,344,700 um2,
and the sign-off ceiling on standard-cell area is 2,345,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - standard cells
     - limit
     - aim
     - core
   * - on the floorplan database
     - 2,321,800 um2
     - 2,305,000 um2
     - 62.0%, 61.7%
   * - after routing (sign-off ``cell_area_um2``)
     - 2,345,000 um2
     -
     -

Release 1.5 adds 70 spare sets for metal-only changes (Tanzanite-RTP physical
design, section Spare cells). The field is placed in the floorplan stage, so
the floorplan database and the outline check count it. The cells of a set
take 344.7 um2 by the sizes in the kit's LEF, 14.5 um2 (the area of two tie
cells) more than the first estimate of about 330 um2. Masters are those of
the kit's library, whose names begin with ``sg13g2_``.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - spare cells
     - master
     - cells
     - area
   * - scan flip-flops with reset
     - ``sdfrbpq_1``
     - 2
     - 127.0 um2
   * - clock gate
     - ``slgcp_1``
     - 1
     - 30.8 um2
   * - gates: NAND2, NOR2, inverter and XOR2 twice each, and one each of
       MUX2, AOI21, OAI21, NAND3 and buffer
     - ``nand2_2``, ``nor2_2``, ``inv_2``, ``xor2_1``, ``mux2_1``,
       ``a21oi_1``, ``o21ai_1``, ``nand3_1``, ``buf_4``
     - 13
     - 147.0 um2
   * - tie cells
     - ``tielo``
     - 4
     - 29.0 um2
   * - antenna diodes
     - ``antennanp``
     - 2
     - 10.9 um2
   * - one set
     -
     - 22
     - 344.7 um2
   * - the field, 70 sets
     -
     - 1,540
     - 24,131.5 um2

The RTL is unchanged from release 1.4, and the floorplan database of run r66
holds the cells of release 1.4 and the field, 2,316,630 um2 or 44.15% of the
core. With the memories (17.76%) the start is (2,316,630 + 931,800) /
5,247,770 = 61.90%, inside the outline check's 61.0% to 62.0% and 5,170 um2
below the limit of 2,321,800 um2.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - floorplan database
     - standard cells
     - of the core
     - start
   * - release 1.4 (run r61)
     - 2,292,498 um2
     - 43.69%
     - 61.44%
   * - spare field
     - 24,131.5 um2
     - 0.46%
     -
   * - release 1.5 (run r66)
     - 2,316,630 um2
     - 44.15%
     - 61.90%

The sign-off ceiling on standard-cell area stays 2,345,000 um2. Release 1.4's
flow added 5,922 um2 after the floorplan (2,298,420 um2 in sign-off run s29),
and release 1.5's added 1,054 um2: sign-off run s31 measured 2,317,684 um2,
27,316 um2 below the ceiling.

Reference model
---------------

The Python model in ``model/`` computes every frame bit for bit from the input
beats, and the event-level admission and release times. Its test cases are
written into ``tests/cases/``.
