Tanzanite-RTP interface
=======================

``tanzanite`` has one clock, one reset, a 64-bit input stream on its west edge,
a 64-bit result stream on its east edge, and scan ports. Every output comes
from a flip-flop, and no input reaches an output through logic.

Parameter
---------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - name
     - value
     - meaning
   * - ``COLUMNS``
     - 11 (5 to 11)
     - array columns; sets the schedule length S and the event interval

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 8 64

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - clock, 170 MHz in functional mode, 50 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``in_data``
     - in
     - 64
     - west
     - input beat, word 0 in bits 31:0, word 1 in bits 63:32
   * - ``in_valid``
     - in
     - 1
     - west
     - ``in_data`` holds a beat
   * - ``in_ready``
     - out
     - 1
     - west
     - registered; the block takes the beat at an edge where both are high
   * - ``out_data``
     - out
     - 64
     - east
     - registered result word
   * - ``out_valid``
     - out
     - 1
     - east
     - registered; ``out_data`` holds a result word
   * - ``out_last``
     - out
     - 1
     - east
     - registered; the word is the last of its frame
   * - ``out_ready``
     - in
     - 1
     - east
     - the receiver takes the word at an edge where both are high
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable; low in functional operation
   * - ``scan_in``
     - in
     - 16
     - west
     - serial input of chains 0 to 15
   * - ``scan_out``
     - out
     - 16
     - east
     - serial output of chains 0 to 15; low until the chains are stitched

Handshakes
----------

Both streams transfer a word at a rising edge of ``clk`` at which valid and
ready are both high. The sender may raise valid at any time and must hold the
word until it is taken. ``in_ready`` may fall while ``in_valid`` is high, and
``in_ready`` may be high while ``in_valid`` is low. The block holds
``out_data`` and ``out_last`` stable while ``out_valid`` is high and the word
has not been taken, and never lowers ``out_valid`` before the word is taken.

Port timing
-----------

Port delays are counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - mode
     - outside delay
   * - ``in_*``, ``clk``, ``rst_n``, ``scan_*``
     - functional
     - 2.9 ns in each direction
   * - ``out_*``
     - functional
     - 2.6 ns in each direction
   * - every port
     - scan shift
     - 8.0 ns in each direction

The requirements give the budgets of the data direction (2.9 ns on west
inputs, 2.6 ns on east outputs). The same figures on ``in_ready`` and
``out_ready``, the reverse direction, are the project's own choice. Inputs are
driven by a ``sg13g2_buf_4`` and outputs see 10 fF. ``rst_n`` is held to a
maximum delay, since its assertion is asynchronous and its release is
synchronized.

Input words
-----------

The word type is in bits 31:29. Bits not named below are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - type
     - name
     - fields
   * - 0
     - fill
     - none; ignored everywhere
   * - 1
     - hit
     - row in bits 22:16, column in bits 14:8, time over threshold in bits 7:0
   * - 2
     - event start
     - event identifier in bits 23:0
   * - 3
     - event end
     - none
   * - 4
     - configuration header
     - target in bits 27:26, start address in bits 25:16, length in beats in
       bits 10:0
   * - 5, 6, 7
     - reserved
     - protocol error

The rules of events, protocol errors and configuration packets are given in
Tanzanite-RTP specification, section Input stream.

Configuration targets
---------------------

A payload beat writes one 64-bit entry of its target. Entries past the end of a
target are not written.

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 54

   * - target
     - name
     - entries
     - contents
   * - 0
     - weight memory
     - 0 to 1,023
     - 64-bit weight words, see Tanzanite-RTP specification, section Weight
       layout
   * - 1
     - descriptor table
     - 0 to 4
     - the shift of layer ``entry + 1``
   * - 2
     - control registers
     - 0 to 1
     - see `Registers`_
   * - 3
     - reserved
     - none
     - the header is a protocol error; its payload is consumed

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 14 52

   * - register
     - target
     - entry
     - bits, reset
     - function
   * - ``shift[l]``
     - 1
     - ``l - 1``
     - 4:0, 0
     - right shift of layer ``l`` (1 to 5) before rounding
   * - ``tot_cut``
     - 2
     - 0
     - 7:0, 0
     - a hit sets its mask bit if its time over threshold is greater
   * - ``conf_threshold``
     - 2
     - 1
     - 15:0, 256
     - a candidate is a ring if its confidence is at least this value

Other bits of an entry are ignored. Registers are write-only; their values are
seen only through the frames.

Result frames
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - word
     - bits
     - field
   * - header
     - 23:0
     - event identifier from the start word
   * -
     - 26:24
     - ring count, 0 to 7
   * -
     - 39:32
     - protocol errors counted since the previous end word that closed an
       event (or reset), up to and including this event's end word,
       saturating at 255
   * -
     - 55:40
     - hit words of the event that passed its protocol checks, saturating at
       65,535; see Tanzanite-RTP specification, section Hit count
   * -
     - other
     - zero
   * - ring
     - 15:0
     - center x, unsigned Q8.8 pixels
   * -
     - 31:16
     - center y, unsigned Q8.8 pixels
   * -
     - 47:32
     - radius, unsigned Q8.8 pixels
   * -
     - 63:48
     - confidence

Rings follow the header in falling confidence order, equal confidences in
rising candidate order. ``out_last`` marks the last word of a frame.

Timing seen at the ports
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - latency, end-word transfer to header transfer
     - exactly 4,608 edges while ``out_ready`` is high
   * - shortest spacing of accepted end words
     - 8 edges from six columns up; 578 edges at five columns
   * - sustained event interval
     - S (1,768 cycles at eleven columns) for events of up to S - 8 beats;
       at five columns for events of up to 1,927 beats
   * - frame slots
     - 4
   * - ``in_ready`` after reset
     - first high at the fifth rising edge after ``rst_n`` rises

Conflicts seen at the ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - configuration header while events are in flight
     - waits until their frames have been sent; applies to later events only
   * - start word while its tile store still serves an earlier event
     - waits; ``in_ready`` falls when the input buffer is full
   * - hit that needs a third tile-row accumulator
     - waits, with every later word
   * - ``out_ready`` low at or after a frame's release cycle
     - the word is held; later frames queue in order; nothing is lost or
       repeated
   * - all four frame slots reserved
     - ``in_ready`` low until a frame has left
   * - reset in mid-traffic
     - events and frames in flight are discarded, and a frame being sent
       stops without ``out_last``; the first frame after reset belongs to
       the first event that starts after it
