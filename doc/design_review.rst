Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again after the network was changed. Each row
below is a fault shown with a concrete failing case. The plan was fixed for
every row, and the last two columns name the test or run that covers it and
the row's state at release 1.0. Runs are those of the top-level testbench (see
the testbench notes in ``tb/``), which the sign-off run of the release repeats
on the RTL and the netlists; run records are in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Event A with rings ends at cycle t and an empty event B ends at t + 1.
       A's frame occupies t + 4,608 onwards, so B's header cannot leave at
       t + 4,609 and B misses the fixed latency.
     - serious
     - ``in_ready`` is low for 7 cycles after an accepted end word, so end
       words are at least 8 cycles apart, the length of the longest frame.
     - run ``short_empty``: back-to-back short and empty events after ring
       events, latency exactly 4,608 on each
     - closed, runs s06 and s07
   * - R2
     - Sparse hits at full rate: tile row 4 needs four write cycles while rows
       5 and 6 arrive within two cycles, so both accumulators are busy and the
       hits of row 6 are lost or merged. The same happens when an event starts
       while the last two rows of the previous one flush.
     - serious
     - A word that needs a third accumulator waits in the two-beat input
       buffer and ``in_ready`` falls; the final flush is part of the start
       delay.
     - run ``sparse``: one hit per tile at full rate and an event that starts
       right after another ends; frames match the model
     - closed, runs s06 and s07
   * - R3
     - A configuration header for 4 beats inside an event is dropped, its raw
       payload is decoded as words, and a payload word that looks like an end
       word closes the event early.
     - serious
     - The declared payload length is always consumed as payload, even when
       the header is dropped.
     - run ``config_in_event``: payload words carry every type code
     - closed, runs s06 and s07
   * - R4
     - ``out_ready`` registered at the edge: ready 1, 0, 1 around the release
       cycle loses the header or sends a word twice.
     - serious
     - Outputs come from flip-flops and ``out_ready`` drives the enable of the
       framer's output registers directly (3.65 ns budget).
     - run ``backpressure``: random back-pressure, also at release cycles;
       every word exactly once
     - closed, runs s06 and s07
   * - R5
     - Reset synchronizer flops in a scan chain: a pattern loads 0 and capture
       asserts the internal reset, clearing the captured state.
     - serious
     - The two synchronizer flops are not scanned, their input is tied high
       and only ``rst_n`` clears them.
     - scan shift simulation through every chain with a capture cycle; the
       floorplan and scan check keeps the synchronizer flops out of the
       chains
     - closed, runs s06 and s07
   * - R6
     - The drain leaves row r at F + r + 2j + 1, so one cycle delivers bytes of
       six positions to one bank pair, three times its write bandwidth.
     - serious
     - Lane r is delayed by 11 - r cycles; one position's 12 bytes are written
       together as two masked words in different banks.
     - frame comparison in every run; an RTL assertion that no bank gets two
       accesses in a cycle
     - closed, runs s06 and s07
   * - R7
     - Sums reach the drain register only on the next pass's first tap, so the
       head's last pass never drains before the array stops; the last event of
       a run, and any event after a long gap, gives wrong frames.
     - serious
     - Each layer ends with one drain step (a first-tap marker with zero
       operands).
     - run ``idle_gap``: the last event is followed by a long idle gap
     - closed, runs s06 and s07
   * - R8
     - Column clock gating stops the columns of a partial pass exactly when
       they must move the previous pass's sums into their drain registers.
     - serious
     - Drain registers and their load are on the ungated clock; gating covers
       operand and accumulator registers only, from the cycle after the drain
       load.
     - frame comparison in every run, since every layer ends on a partial
       pass at ten columns; gate-level simulation with the clock gates
     - closed, runs s06 and s07
   * - R9
     - Metal5 straps run one way, but the rotated strips have their Metal4
       supply bars turned, so no via lands and four macros stay unconnected.
     - serious
     - One macro grid per orientation, with straps at right angles to that
       orientation's supply bars. In the layout no strip is turned, since a
       turned strip leaves its Metal2 pins without router access, so one
       Metal5 grid crosses the supply bars of all ten.
     - the sign-off grid and IR checks; the flow's check for unconnected
       supplies
     - closed, one grid, runs s06 and s07
   * - R10
     - Only one transport register counted, while the path from
       ``u_weight_bank2`` to the top array row is about 3,000 um; the read
       latency grows and at 12 columns S exceeds 20,480 / 12.
     - minor
     - Transport stages and the read latency are set from the wire reach
       measured on a placed trial; S is recomputed; ``COLUMNS`` stays at 11 or
       below.
     - the placed-trial report of SRAM transport paths; the S table of the
       specification; ``FIGURE event_interval_cycles`` of run ``workload``
     - closed, runs s06 and s07
   * - R11
     - Rotated strips do not fit the regions "upper half" and "lower half" as
       worded, so a floorplan check would flag a correct placement.
     - minor
     - Macro positions are given by coordinates derived from the fixed
       outline.
     - the floorplan and scan check, seen to fail once on a moved macro
     - closed, runs s06 and s07

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R12
     - With kernel equal to stride in every layer and a 1 x 1 head, each head
       cell sees only its own 32 x 32 pixels. A ring centered at (16, 16) with
       radius 25 leaves that cell empty, and there is no bias, so its
       confidence is 0; the arcs fall into cells from which the center lies at
       a negative offset, which the unsigned head cannot express. Every test
       still passes, because the RTL matches the model.
     - serious
     - Layers 2 and 3 keep 12 channels and two fully connected layers of 24
       and 28 outputs follow, giving seven candidates with absolute centers.
       S is 1,808 cycles at ten columns and the weights take 6,816 bytes.
     - the ring at (16, 16) with radius 25 in run ``workload``; the model's
       check that every head output depends on every tile
     - closed, runs s06 and s07
   * - R13
     - Accumulator 0 holds tile row 0 and accumulator 1 is free, so
       ``in_ready`` is high. The next beat has a hit in pixel row 8 (word 0)
       and one in row 16 (word 1). Word 0 opens accumulator 1 and starts the
       flush of accumulator 0, and word 1 needs accumulator 0 in the same
       cycle, although the beat has been accepted.
     - serious
     - Word 1 waits in the input buffer until an accumulator is free, with
       later beats behind it; the wait is counted in the start delay.
     - run ``sparse``, which repeats the case with single hits aligned to
       word 0
     - closed, runs s06 and s07
   * - R14
     - With three frame slots and events of 1,800 beats at ten columns, all
       slots are held when an event ends, so the next event cannot stream in
       until the oldest frame leaves. Three intervals then take at least
       6,408 cycles, 2,136 per event, against the required 2,048.
     - serious
     - Four frame slots.
     - run ``long_events``: events of about 1,800 beats back to back; the
       interval stays within 2,048
     - closed, runs s06 and s07
   * - R15
     - With the activation pair interleaved by word, the columns c and c + 8
       of one pass read the same word index of windows 8 apart, which lie in
       the same bank, in the same cycle.
     - serious
     - Word j of window q lies in bank (q + j) mod 2; the columns that read in
       one cycle are the pair 2i and 2i + 1, whose words lie in different
       banks.
     - frame comparison in every run; the RTL assertion of R6
     - closed, runs s06 and s07

Closure findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R16
     - Under the clock transition limit the tree builder builds some gated
       branches from inverter pairs. The flow's memory clock hook took the
       nearest leaf buffer's input net, and in run r09 that was an inverted
       net behind a column's clock gate: ``u_weight_bank2`` was clocked on the
       falling edge and only while the gate was open (slow setup -2.749 ns).
     - serious
     - A memory clock pin joins only a leaf of the ungated tree whose input
       traces back to ``clk`` through buffers alone, and only a leaf net
       below the fanout limit of 8.
     - ``make clock-arrivals``, which fails a memory pin that is late or not
       on the ungated tree; the sign-off run's timing, clock and fanout
       checks; the equivalence proof of the final netlist
     - closed, runs s06 and s07
