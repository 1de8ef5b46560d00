Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again after the network was changed. Each row
below gives a concrete failing case. The plan was fixed for every fault of
the first review and the closure findings, and the last two columns name the
test or run that covers each row and its state at release 1.0, or at release
1.1 for the rows of the hit count. Runs are those of the top-level
testbench (see the testbench notes in ``tb/``), which the sign-off run of the
release repeats on the RTL and the netlists; run records are in ``runs/``.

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
       framer's output registers directly (3.65 ns budget at 6.45 ns,
       3.08 ns at 5.88 ns).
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
       load. From release 1.2 the drain registers have gates of their own,
       whose windows hold every drain load (P5 below).
     - frame comparison in every run, since every layer ends on a partial
       pass at ten columns; gate-level simulation with the clock gates; from
       release 1.2 the drain checks and the side-by-side comparison of P3
     - closed, runs s06 and s07; release 1.2 run s19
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

Hit count, release 1.1
----------------------

The hit count that release 1.1 adds to bits 55:40 of the frame header was
reviewed against the specification. The new section Hit count and the header
table of the interface description were read against the sections Events,
Configuration packets, Tile compression, Fixed latency and admission, East
back-pressure and Reset. The planned change was checked against the logic of
``tz_input`` and ``tz_framer``, that is, two registered flags per accepted
beat summed by a 16-bit saturating counter that the end word clears, the
bypass of the error count for a hit in word 0 of the closing beat, and the
count taken into each frame slot on its reservation clock. The cases were
worked by hand, cycle by cycle where the timing mattered, and nothing was
simulated.

R17 and R18 were fixed in the wording of the specification and the interface
description, and R19 in the change itself, which release 1.1 made as an
engineering change on the release 1.0 layout. The other rows found no fault.
The last two columns name the runs whose cases hold each failing case and the
row's state at release 1.1. The runs are those of the testbench with the hit
count, now the locked testbench, which adds the run ``hit_count``
with ``+seed=3``. Every run compares all 64 bits of each header, so each run
also checks the hit count of every event it sends. A row whose failing case
the cases hold only in part names the part that no case holds, and stays
open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R17
     - With ``tot_cut`` at 0, an event holds a hit on pixel (3, 4) with ToT 0
       and two hits on pixel (5, 6) with ToT 9. Events says that a hit counts
       only if its ToT is greater than ``tot_cut`` and that two hits on one
       pixel count as one, and Tile compression calls such hits counted, so
       by those sections the event has one counted hit. Hit count says that
       all three are counted, and the planned counter gives 3. The interface
       field reads "hit words accepted by the event", while accepted means
       transferred everywhere else, so a late hit transferred inside the
       event reads as accepted too.
     - minor
     - Wording of the specification and the interface. Events and Tile
       compression say that a hit above the cut sets its mask bit, in place
       of "counts" and "counted hit", and the interface field names the hit
       words of the event that pass its protocol checks. The plan needs no
       change.
     - run ``hit_count``: ToT equal to a cut of 0 in events 0 to 2, then ToT 0,
       99, 100 and 101 in one row after a packet between events sets
       ``tot_cut`` to 100 (event 3), and one pixel hit 41 times above and under
       the cut (event 4). Hits under the cut are also in ``workload``,
       ``sparse`` and ``long_events``, and ``config_between`` changes the cut
       between events.
     - fixed, run ``hit_count``
   * - R18
     - Inside an event whose last hit is in row 5, a beat holds a
       configuration header (target 0, length 0) in word 0 and a hit in row 6
       in word 1. The header is dropped as a protocol error and word 1 is
       ignored (Configuration packets), so the planned counter adds nothing
       (``good1`` is low with ``decode1``). Hit count says that a
       configuration header inside an event does not change the count, names
       no ignored word 1 among the words not counted, and rests on whether a
       word is passed on to the tile compressor, which no section states at
       the ports. A testbench written from Hit count expects one hit more.
     - minor
     - Wording of Hit count. A counted hit is defined at the ports, as a hit
       word transferred inside the event that is decoded and is no protocol
       error, and the words not counted include word 1 of a beat whose word 0
       is a configuration header.
     - run ``hit_count``, event 2: a weight header of length 8 and a header of
       target 3 of length 5 in word 0 with a hit as word 1, and a control
       header of length 3 and a descriptor header of length 0 in word 1 behind
       a counted hit. In ``config_in_event`` a header of length 0 in word 0 has
       an end word as its ignored word 1. Every run has kept packets between
       events, among them the ``tot_cut`` packet between events 2 and 3 of
       ``hit_count``.
     - fixed, runs ``hit_count`` and ``config_in_event``
   * - R19
     - The plan changes ``tz_input`` and ``tz_framer`` only. ``event_hits``
       passes between ``u_input`` and ``u_framer`` in the top level
       ``tanzanite``, which connects ports by name, so the framer's new input
       is left unconnected and the first header of any run carries unknown
       bits 55:40. The model's frame words take no hit count either, so every
       case with hits expects zero there, as in release 1.0, and every run
       fails on a correct RTL.
     - minor
     - The change adds the 16-bit net ``event_hits`` to ``tanzanite`` between
       ``u_input`` and ``u_framer``, and the model counts hits as Hit count
       defines them and writes the field. Every case in ``tests/cases/`` was
       then written again by the model.
     - every run of the testbench, with every case written again by the model.
       Each run compares all 64 bits of every header and fails on the release
       1.0 RTL, whose headers carry zero in the field.
     - fixed, every run
   * - R20
     - Event A has taken three beats of two hits when ``rst_n`` falls, one
       cycle after a beat with two hits whose flags are registered but not
       yet summed. After the release the first beat holds the start of event
       B and a hit, and the next beat a hit and the end word. The planned
       counter is cleared only by an end word, so only its reset keeps A's
       hits out of B's count. The same reset also comes between an end word
       and its frame's release.
     - none
     - No fault; the text handles it. Reset clears the hit count, and an
       event cut short sends no frame. The planned counter and flags reset
       asynchronously with the error count.
     - run ``reset``: the mid-event reset comes right after a beat of two hits,
       and the rest of the cut event follows from the first cycle after the
       release as hits and an end word outside an event. The next event's
       header counts its own hits only. The reset with two frames in flight
       comes between their end words and their release, and is followed at once
       by a start beat with a hit in word 1, which is counted.
     - no fault, run ``reset``
   * - R21
     - Inside an event a configuration header for 4 beats is dropped, and its
       payload beats carry hit words in both lanes with rows above the last
       hit, a start word, an end word and a reserved type. Hits then go on.
       The event also holds a second start word, a reserved type and a
       dropped header of length 0 in word 1, each followed by hits, and after
       the second start word a hit in a row below the last.
     - none
     - No fault; the text handles it. Payload beats are not decoded
       (``decode0`` is low while ``payload_active``), so no payload word is
       counted. A second start word opens nothing and leaves the row check as
       it was, so the low hit after it is late and not counted.
     - run ``hit_count``: in event 1 a second start word is followed by a late
       hit, and reserved words by hits. In event 2 dropped headers in both
       words have payload beats with hit words in both lanes above the last
       row, start, end and reserved words, and a dropped header of length 0 in
       word 1 is followed by hits. ``protocol_errors`` and ``config_in_event``
       hold the same errors, with the counts in their headers.
     - no fault, runs ``hit_count``, ``protocol_errors`` and
       ``config_in_event``
   * - R22
     - An event's hits come in rows 10, 5, 7 and 10. Row 5 is late. The
       dropped word has no other effect (Events), so row 7 is checked
       against row 10 and is late too, and the count is 2. A hit in row 10
       whose ToT fails the cut, followed by a hit in row 8, makes the second
       one late, since a hit below the cut still takes part in the row check.
     - none
     - No fault; the text handles it. The planned flags are ``row_hit0`` and
       ``row_hit1`` in effect, which use the same row check as the error
       count.
     - run ``hit_count``: late hits in word 0, in word 1 and beside a counted
       hit in one beat (events 0, 6 and 8), and a hit that is late only against
       hits under the cut (event 3, and once in ``protocol_errors``). Event 11
       has rows 10, 5, 7 and 10 and counts 2. In event 12 rows 10 and 10 are
       followed by a late row 6 in word 1, rows 8 and 9 in the next beat and
       row 12, and the count is 3.
     - no fault, run ``hit_count``
   * - R23
     - Hits between event A's end word and event B's start word, in both
       lanes, in word 1 of A's closing beat and in word 0 of B's opening
       beat. They are protocol errors and go into B's error count. The
       planned counter is cleared at A's end word rather than at B's start
       word, which gives the count that Hit count defines only because no hit
       outside an event is counted.
     - none
     - No fault; the text handles it.
     - runs ``hit_count`` (a hit in word 0 of the start beat of event 0 and one
       in word 1 of its end beat), ``protocol_errors`` (hits between events in
       word 0 and in word 1 of an end beat) and ``reset`` (a beat of two hits
       outside an event). Each header's hit and error counts are compared.
     - no fault, runs ``hit_count``, ``protocol_errors`` and ``reset``
   * - R24
     - Beats {start, hit}, {hit, end}, {end, hit}, {hit, start} between
       events, and {end, start} followed by hits. A hit in word 1 after a
       start word is counted with no row check against the previous event. A
       hit in word 0 of the closing beat has its flag summed one edge after
       ``event_accept`` reserves the slot, so it reaches the slot through the
       bypass. A hit after the end word or before the start word is outside
       the event.
     - none
     - No fault; the text handles it, since word 0 is processed before word
       1. The bypass covers the only word of the closing beat that can be
       counted, because word 1 after an end word in word 0 is never a counted
       hit.
     - run ``hit_count``: {hit, start} and {end, hit} in event 0, {start, hit}
       with a row below the previous event's last in events 1, 2, 3, 7, 8 and
       10, {hit, end} in event 1, and {end, start} followed by hits in events 3
       and 4. {start, hit} and {hit, end} are in every run, and {end, start}
       followed by hits also in ``sparse`` and ``short_empty``.
     - no fault, run ``hit_count`` and every other run
   * - R25
     - After a hit in row 5, beats of two hits: rows {9, 9} add 2, {9, 8}
       add 1 (word 1 is checked against word 0), and {3, 9} add 1 (word 1 is
       checked against row 5, since the late word 0 has no effect).
       Two-hit beats run back to back up to the closing beat, so that the
       last of them is summed at the edge that raises ``event_accept``.
     - none
     - No fault; the text handles it ("a beat adds 0, 1 or 2").
     - run ``hit_count``: beats that add 2 in every event of more than two
       hits, a beat whose word 1 is late only against word 0 (event 8, and once
       in ``protocol_errors``), and beats with a late word 0 and a counted word
       1 (events 0 and 6). Every run has events that end in {hit, end} right
       after a beat of two hits, and events 8 and 10 of ``hit_count`` end in
       {end, fill} after one.
     - no fault, run ``hit_count`` and every other run
   * - R26
     - ``in_valid`` stays high with a two-hit beat while ``in_ready`` is low
       because the input buffer is full behind a word that waits for a
       tile-row accumulator, because of admission, or because all four slots
       are held. ``out_ready`` is low at a header's release edge and for
       thousands of cycles after it.
     - none
     - No fault; the text handles it. A held beat is transferred and counted
       once, and the header held on ``out_data`` keeps its count.
     - runs ``sparse``, where beats of two hits wait behind a word that needs a
       tile-row accumulator, ``short_empty``, where on the model's timeline a
       beat of two hits waits while all four slots are reserved and others wait
       for admission, and ``backpressure`` with both seeds and ``hit_count``,
       which hold frames past their release, some by thousands of cycles. The
       counts are in every header.
     - no fault, runs ``sparse``, ``short_empty``, ``backpressure`` and
       ``hit_count``
   * - R27
     - Events A to D with 5, 6, 7 and 8 hits end as close as admission
       allows, and ``out_ready`` goes low at A's release edge. All four slots
       are reserved, and event E with 9 hits is held at the port until A's
       last word has been transferred, when E's end word reserves A's slot.
     - none
     - No fault; the text handles it. Each slot takes the count with the
       identifier on its reservation clock, and a slot is reserved again only
       after its frame's last word has been transferred, so the headers carry
       5 to 9 in order.
     - runs ``sparse`` and ``config_in_event``, in which four events with four
       different counts hold all four slots on the model's timeline, and the
       start beat of the next event waits until the oldest frame has left.
       ``short_empty``, ``workload`` and ``hit_count`` do the same with equal
       counts or empty events among the four. ``backpressure`` with both seeds
       and ``hit_count`` hold frames past their release while later events
       reserve slots.
     - no fault, runs ``sparse``, ``config_in_event``, ``backpressure`` and
       ``hit_count``
   * - R28
     - A start and an end word in one beat, in two beats with fills and
       reserved words between them, right after an event with a saturated
       count, and as the first event after a reset. Each count is 0, since
       the bypass sees no hit in word 0 and the counter holds the zero left
       by the last end word or the reset.
     - none
     - No fault; the text handles it.
     - runs ``short_empty``, with empty events in one beat and across two beats
       right after ring events, and ``hit_count``. In ``hit_count`` event 5
       has its start and end in one beat, and event 15 has fills and three
       reserved words in four beats between them, right after event 14,
       whose count reaches 65,535. An event of 40,000 hits is then cut short
       by a reset, and event 16, the first after it, has its start and end in
       the first beat after the release. Each of the three counts 0.
     - no fault, runs ``short_empty`` and ``hit_count``
   * - R29
     - One event hits each of the 16,384 pixels once (8,192 beats) and counts
       16,384. Event S1 has 32,767 beats of two hits on pixel (0, 0) and ends
       with {hit, end}, which reaches 65,535 through the bypass from 65,534.
       Event S2 has 32,768 such beats, so a two-hit beat meets 65,534, and
       ends with {hit, end}; its header reads 65,535, never 0 or 1. An event
       of 3 hits follows and counts 3. Rows never fall and admission sets no
       limit on an event's length, so only repeated pixels reach the limit,
       as Hit count says.
     - none
     - No fault; the text handles it.
     - run ``hit_count``, events 7 to 10: 65,534 hits ending in {hit, end},
       65,535 hits with 1,000 late ones among them and the last two in one beat
       from 65,533, 69,537 hits in which a beat of two hits meets 65,534 and
       the closing {hit, end} comes at 65,535, and then an event of 3 hits.
       Event 13 hits each of the 16,384 pixels once in row order and counts
       16,384. Event 14 is S1, with 32,767 beats of two hits on pixel (0, 0)
       and a closing {hit, end} that reaches 65,535 through the bypass.
     - no fault, run ``hit_count``

Power recovery, release 1.2
---------------------------

The clock gating of release 1.2 was reviewed before its RTL was written, by
reviewers who had the requirements, the plan and the RTL and specification of
release 1.1.1, and who worked each case cycle by cycle from that RTL. P1 to P3
came from the plan's review, and P4 to P8 from the review of the revision. P9
was found in the checks themselves during the work on release 1.3.
The side-by-side comparison named below runs every locked case on the
revision's RTL and on release 1.1.1's RTL together and compares every
activation-bank write, every head output and the ports in every cycle
(``make check-side-by-side``). The gate checks are the simulation checks of
the specification's section Clocks and clock gating.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - P1
     - A memory wrapper's ``memory_enable``, ``write_enable`` and
       ``read_enable`` gated with the access can only load 1, so after the
       last read of an event the macro stays selected and reads in every
       cycle, and the macro power rises from 5.7 mW to about 20 mW. Without a
       reset they are also unknown after power-up while their gate is shut.
     - serious
     - The three enable flip-flops stay on the free clock. Address, data and
       mask are gated with the access, the output register with the
       registered read enable (one cycle later, P4), and the transport
       register one cycle after the output register.
     - sign-off's power by group (macros 5.7 mW in release 1.1.1); the
       four-state run after reset; the gate checks
     - closed: macros 5.24 mW, run s18
   * - P2
     - The measures first listed save about 25 mW at most against the
       29.9 mW that a 120 mW target needs.
     - serious
     - The target is 127 mW. The column feeders, gather taps, requantize
       lanes and row skew join the candidates, with the row skew's first-tap
       markers on the free clock.
     - the measurement by unit and register group before any change; sign-off's
       power on each layout
     - closed: 149.9 mW (run s15) to 88.7 mW (run s18)
   * - P3
     - A row's drain gate that opens one cycle late misses column 0's load, so
       position 0 of every pass in that row takes a stale sum. The header
       still leaves at 4,608 cycles, and a changed value that reaches no sent
       ring word passes the testbench.
     - serious
     - A gate check for each gated group, and the side-by-side comparison
       with release 1.1.1.
     - the gate checks in every run; the side-by-side comparison in ``make
       check``, seen to fail on a copy whose row-3 drain gate opens one cycle
       late (``make check-side-by-side-faults``)
     - closed
   * - P4
     - P1 gates the output register with ``read_enable``. For a request in
       cycle n, ``read_enable`` is high in n + 1 and the macro drives the word
       in n + 2, so a gate opened by ``read_enable`` clocks the register one
       edge early and the last read of every burst is lost. In each layer-1
       pass ``u_weight_bank2`` is read in single cycles at taps 1, 4, 9 and
       12, and tap 1 would bring word 22 of the previous pass to rows 4 to
       11.
     - serious
     - The output register's gate opens on ``output_load``, a free-clocked
       flip-flop loaded from ``read_enable``, and the transport register's on
       ``transport[1].load``, loaded from ``output_load``.
     - the output and transport gate checks; the side-by-side comparison
     - closed
   * - P5
     - P3's check requires a shut gate's held value to equal the free-clock
       next value. A drain gate open for the 2v - 1 cycles of a pass leaves
       column 10's sum in drain(0, 0) while the free clock would shift in a
       zero, and a memory wrapper's address register holds while the
       sequencer's read address moves on for another bank. Such gates fail the
       check although no read value changes.
     - serious
     - The groups are made to hold by design, so that the strict check stands
       for every group. The drain window of a row lasts 2 x ``COLUMNS``
       cycles, so the chain has shifted its last sum out and holds zeros when
       its gates shut, and each group of four columns is open only while a
       sum or the zeros behind it pass. The wrapper's address, data and mask
       registers load their input only with an access and hold otherwise.
     - the gate checks in every run, each seen to fire on a copy with its
       enable one cycle late
     - closed
   * - P6
     - A requantize lane's copies of the layer settings (``unit_shift``,
       ``unit_head``, ``half_bit``, ``below_half``) gated with the lane's drain
       window are first clocked at the edge where the lane takes the layer's
       first sum, which then gets the previous layer's shift. A shift of 8 or
       more after one below 8 would leave position 0 unshifted.
     - serious
     - The settings have a gate of their own, open in the cycle after the
       layer's shift or head flag changes, and ``unit_phase`` stays on the
       free clock.
     - the settings gate check, seen to fire in all 12 runs with its enable
       one cycle late; run ``shift_return`` of the side-by-side check, whose
       shifts cross 8 in both directions at every layer change and between
       events, seen to fail on a copy whose settings load 88 cycles late
       (``make check-shift-case-fault``)
     - closed; the failing case is run in ``shift_return``. The settings
       load long before a layer's first sum reaches the lanes, so a gate
       opened up to 87 cycles late changes no bank write, head value or
       frame of that run, and only the gate check sees a gate one cycle late
   * - P7
     - A drain window sized from the running pass's positions is too short
       for the pass that it drains: layer-1 pass 23 (3 positions) would drain
       pass 22's 11 sums in 5 cycles, and the layer's drain step would get no
       window.
     - serious
     - The drain window does not depend on the pass. It lasts 2 x ``COLUMNS``
       cycles from each first-tap marker, the drain step's included.
     - the drain gate checks; the side-by-side comparison, whose bank writes
       include layer-1 positions 245 to 252 of every event; run ``idle_gap``
     - closed
   * - P8
     - The plan prices a held flip-flop at 3.3 uW, but 0.021 pJ is one clock
       transition and a cycle has two. Held flip-flops on the running clock
       draw 6.4 to 6.6 uW in run s15. The array runs 93.5% of the workload, so
       the idle share is 6.5%, not 13%.
     - minor
     - The measurement prices a gate at 6.2 uW for each flip-flop and held
       cycle and ranks the groups from the workload's own load fractions.
     - the measurement of run s15 and sign-off's power of each revision layout
     - closed
   * - P9
     - 20 gate checks on 19 gates can never fail. Each group's next value is selected
       between new data and the held value by the gate's own enable, and the
       check is conditioned on that enable, so a gate that opens a cycle late
       leaves the check silent. The groups are the memory wrapper's address
       and its write data and mask, the column feeders' ``next_word``, the
       compressor's word stage, flush pick and tile write, both groups of the
       configuration registers, the frame slots' ring order, the gather bin
       counts, the input unit's beat state, counts, entries 0 and 1, header
       and payload, the requantize write words, the sequencer's pending start
       times and both tile-store occupancy vectors. With the enable of each
       of these gates a cycle late, release 1.2's checks printed nothing in
       run ``config_between``, and with the gather's count gate late the
       testbench still passed.
     - medium
     - Each such group is compared at every edge after reset with a copy on
       the free clock that loads its next value. The memory wrapper's
       registers are compared with the values at its ports at the last
       request, and ``next_word`` with the read pair's word at the pair's
       last load, taken from a load history of its own. The synthesized logic
       is unchanged.
     - ``make check-gate-checks-faults``: one copy of the RTL with each of the
       19 gates a cycle late behind a plusarg of its own, which passes with no
       fault on and prints each rewritten check's message with its fault on
     - closed for these 20 checks. The checks of the other form still miss a
       fault in the gate's own path (the row-3 drain gate a cycle late prints
       no drain check), which only the side-by-side comparison finds.

Speed grade, release 1.3
------------------------

The revision that moves the functional clock from 6.45 ns to 5.88 ns
(170 MHz) was reviewed before its design work, as the requirements ask of a
change to the architecture. The review worked each case cycle by cycle
through release 1.2's RTL, constraints and flow, recomputed the budgets at the
new period and found the 5.68, 2.78 and 3.08 ns budgets, the latency of
27.1 us, the clock-gate enables, scan shift at 20 ns and the ``out_ready``
path sound. The plan was changed for each finding below. Run r39 places
release 1.2's RTL at 5.88 ns and builds its tree, run r40 builds the tree
with the memory clocks as designed branches, and run r48 is the routed layout
of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - A register slice ahead of the input buffer, to relieve the west input
       budget. ``in_ready`` is a register whose next value decodes the beat
       being accepted, so behind a slice it learns of each beat one cycle
       late. With the compressor stalled and a beat offered in every cycle,
       three beats are accepted and the third overwrites the second in the
       two-entry buffer. After an end word ``in_ready`` stays high one cycle
       too long, so an empty event's end word can follow one cycle later and
       its header leaves after 4,615 cycles, and since every acceptance moves
       by one edge the fixed release count gives 4,609.
     - serious
     - No slice. The ports keep release 1.2's behaviour cycle for cycle, and
       the 2.78 ns west budget is met by shortening the input unit's
       next-state logic from ``in_data``: the row compares run side by side
       and the second word's late test no longer waits for the first's.
     - the side-by-side check of the ports in every cycle; the locked
       testbench's latency figures (4,608 minimum and maximum); cases
       ``input_stall``, ``end_after_rings`` and ``empty_config``, run as
       project runs of the side-by-side check. Run r39 at the first
       placement: 4 endpoints of the west input class below zero, the worst
       -0.012 ns (``in_data[49]`` to ``u_input.last_row[6]``), total
       -0.030 ns; after the tree 2 endpoints, the worst -0.016 ns. With the
       shorter logic the class keeps +0.090 ns at placement and +0.396 ns
       after routing (run r48, ``in_data[48]`` to
       ``u_input.entry0_lanes[1]``).
     - closed, run r48
   * - S2
     - The side-by-side check compared every bank write at the edge at which
       it happened, so the first register stage that the revision adds
       inside the fixed latency makes every run mismatch and continuous
       integration fail. The routed checks' faster-clock fault case edited
       ``-period 6.45``, which no longer occurs in the constraints, so at
       5.88 ns it would not make its fault.
     - medium
     - The ports are compared in every cycle. Each internal stream (the
       writes of each activation bank, the head values) is compared in order
       and by value at a cycle offset that the change declares in
       ``tests/side_by_side/offsets`` and that holds through the run. The
       faster-clock fault case runs at 5.33 ns.
     - the side-by-side fault cases: ``u_act_bank1`` declared one cycle late
       is caught in 12 of 12 runs, and the drain gate opening one cycle late
       in 12 of 12; the routed checks' fault case at 5.33 ns
     - closed
   * - S3
     - The memory read budget left out the capture side. 5.49 ns of derated
       access, 0.18 ns of buffer and 0.33 ns of register setup need
       0.32 ns of lead at 5.88 ns. A bank raised to 0.45 ns before derates
       reaches only about 0.35 ns after them, and a bank whose output
       registers hang on an early branch still fails. The project's advance
       limit of 0.4 ns rejects the planned 0.45 ns, and the tree script's
       nearest-leaf search gave 0.136 to 0.232 ns (run r35) or, hanging
       higher, an unplanned 0.58 to 0.66 ns (run r34). In run r39 the memory
       read class has 640 endpoints below zero at the first placement, the
       worst -0.198 ns (``u_weight_bank1`` ``A_DOUT[57]`` to its output
       register), total -63.678 ns. After the nearest-leaf tree it has 513,
       the worst -1.268 ns (``u_act_bank0``), total -152.243 ns, because the
       search hung the memory clocks late (clock pins at 1.80 to 1.87 ns
       against a leaf aim of 1.738 ns).
     - serious
     - The output register stands on the ``A_DOUT`` pins with no buffer.
       Each memory clock is a designed branch of the tree that leads the
       memory's own output registers by at least 0.40 ns after derates at
       the slow corner, aimed at 0.50 ns, with at most 0.60 ns before
       derates. The advance limit is raised from
       0.4 to 0.7 ns, with the derivation in the specification, section
       Memory clock advance.
     - ``make clock-arrivals`` and ``make clock-arrivals-cts``, which fail a
       lead below 0.40 ns or an advance outside 0 to 0.7 ns; the memory read
       class of ``make endpoint-classes``. Run r40: leads of 0.466 to
       0.644 ns after derates and no endpoint of the class below zero after
       the tree. Run r48, routed: leads of 0.515 to 0.632 ns after derates,
       every ``A_DOUT`` pin driving its output register alone, and the class
       at +0.429 ns.
     - closed, run r48
   * - S4
     - Buffering the access gates' leaves alone cannot bring the spread
       within 150 ps. Without those leaves release 1.2's spread is still
       0.182 ns, set by the output registers of ``u_weight_bank0`` at
       1.703 ns, and one column gate's 492 registers spread 0.147 ns among
       themselves.
     - medium
     - The memory clocks leave the free tree as branches of their own, which
       also moved the access gates and ``u_weight_bank0``'s output gate off
       the ends of the range. The late output-gate branches of
       ``u_act_bank0`` and ``u_tile_store0`` came from a leaf net whose loads
       lay on both sides of ``u_tile_store0`` and went round the strip on
       Metal4 and Metal5. The tree's nets may now take TopMetal1 across it.
       The column gates were not split, since the spread met the plan
       without it.
     - the clock-arrival report at both corners. Run r40 after the tree:
       0.194 ns at the slow corner (1.893 to 2.087 ns) and 0.121 ns at the
       fast corner; after routing 0.265 and 0.167 ns. Run r45, routed with
       the clock on Metal4 and Metal5: 0.325 and 0.155 ns. Run r48, routed:
       0.138 ns at the slow corner (1.861 to 1.998 ns) and 0.095 ns at the
       fast corner.
     - closed, run r48

Area recovery, release 1.4
--------------------------

The revision that takes the starting utilization back below 62% was reviewed
before its design work, with the requirements, the plan and release 1.3's
README, specification, open rows and RTL as input. The review recomputed the
core of 2,711.52 x 1,935.36 um (5,247,770 um2), the memories' 931,805 um2 and
the 62% arithmetic, and checked the cell areas against the kit's LEF and
Liberty. It found that the groups whose gate enable and load select are one
net keep every value without their multiplexers in reset, in the first cycle
after reset, in scan shift and in capture, and that ports, pins, latency and
the memory clock leads are not affected by the named changes. The plan was
changed for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - A1
     - The target was first set on the sign-off cell area, while the
       starting utilization is measured on the floorplan database. Removing
       20,000 um2 of hold and repair cells after placement and 51,760 um2
       before it meets a sign-off area of 2,330,000 um2, yet the start is
       then (2,325,440 + 931,800) / 5,247,770 = 62.07%. The 0.3 points of
       the aim had also been counted as room for the flow's later cells,
       which the figure already held.
     - serious
     - The target is the floorplan figure: at most 2,321,800 um2 of cells
       (62.0%), aiming at 2,305,000 um2 (61.7%). Cells removed after
       placement count towards the sign-off area and the power only. The
       sign-off ceiling is 2,345,000 um2, the 62.0% start with release
       1.3's later cells. Both databases are counted by cell kind before the
       sources are ranked.
     - the outline check on the floorplan database (at most 62.0%, seen to
       fail at 62.10%): 61.44% in run r58; sign-off's ``cell_area_um2``:
       2,325,582 um2 in run s28
     - closed, r58 and s28
   * - A2
     - The sources first named fell short and were overcounted. 384 of the
       1,360 wrapper "hold multiplexers" are constant write masks (all ones
       into the weight banks and tile stores) that hold through an OR gate,
       so the wrappers give 21,190 um2 rather than 24,600, and with
       ``next_word`` and the requantize write words the multiplexers give at
       most 36,650 um2 against the 55,400 to 71,760 um2 needed.
     - serious
     - Two sources were added from the RTL. The 384 constant mask registers
       serve no function (about 27,900 um2), and 248 of the activation
       banks' 256 mask registers duplicate the two half-word enables (about
       22,000 um2). With the one-net multiplexers (about 28,700 um2) the
       total is about 78,600 um2 at the floorplan.
     - the area by unit and cell kind before and after
       (``runs/r49_r58_release_1_4.rst``); the outline check
     - closed, r58
   * - A3
     - Removing a hold multiplexer breaks the free-clocked gate checks. A
       write loads W1 into the requantize write words and into their copy.
       In the next cycle there is no write but a new lane word W2, so the
       copy takes W2, the group keeps W1, and the check fires although the
       design is right. Keeping the hold term in the copy alone makes a
       check that cannot fail, which row P9 removed. The side-by-side check
       against release 1.1.1 compares ports and streams, not registers. The
       plan also said that release 1.1.1 had no clock gates, while it had
       29 over 9,444 registers.
     - medium
     - Each changed group is compared with release 1.3's RTL register by
       register and cycle by cycle over every locked and project case, with
       resets in mid-traffic and an access in the first cycle after each
       reset. The changed groups' gate checks compare against the values
       presented at the last load, and each has a fault copy with its gate
       one cycle late and one with its gate stuck open, which its check
       must catch. A multiplexer stays where enable and select agree only
       under an invariant.
     - ``make check-release-registers`` (18 runs) and its two fault copies;
       ``make check-gate-checks-faults`` with 23 faults, four of them held
       open, all caught
     - closed
   * - A4
     - Synthesis and repair settings judged at placement alone. Placement
       sees neither the tree nor the routed wires (memory read -0.18 ns at
       placement and -1.268 ns after the tree in run r39; west input
       +0.396 ns routed and +0.272 ns in sign-off), so a setting that trims
       the setup margin passes at placement, fails at sign-off and uses one
       of the three attempts.
     - low
     - Each setting is confirmed on a routed layout with sign-off's setup
       and hold at both corners and in both modes and with the workload
       power. The 0.2 ns setup margin and the hold margins are kept.
     - sign-off's timing and power on the candidate layouts (runs s25, s26
       and s28); no synthesis or repair setting was changed, and the scan and
       tree settings were judged on routed layouts (runs r49 to r58)
     - closed, s28
   * - A5
     - The memory branches' series buffers were named beside the growth of
       the clock insertion, yet release 1.2's RTL at 5.88 ns (run r39)
       already had a mean insertion of 1.962 ns before the branches existed.
       Removing the buffers would break the 0.7 ns advance limit
       (``u_weight_bank3`` led by 0.707 ns in run r40).
     - low
     - The growth is traced between runs r38 and r39. The memory branches
       and their buffers stay out of the recovery, and the hold cells on the
       memory inputs stay while the memory clocks lead.
     - the clock-tree record (``runs/r38_r48_clock_insertion.rst``) and
       ``make clock-levels`` on run r58 after the tree (11 levels, 1.889 ns);
       the branches and their series buffers were kept, with the first
       buffer moved beside the tapped net's driver for the register spread
       (row A6)
     - closed, r58

The revision was reviewed a second time against release 1.3's RTL, after
the rows above had been taken into the plan, and the rows below were added.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - A6
     - The memory clock branches are kept while netlist, placement and the
       register tree are built again. In run r48 the advance is 0.537 to
       0.670 ns against the 0.7 ns limit and the lead at least 0.515 ns
       against 0.40 ns, and routing alone moved one lead by 0.085 ns in run
       r44. Registers that arrive 31 ps later fail the advance limit, and a
       tree 0.12 ns faster takes a lead below 0.40 ns.
     - medium
     - What is kept is the branches' structure and targets, not their
       buffer count. The tree script designs each branch again on every
       build, to a lead of at least 0.50 ns and at most 0.60 ns before
       derates, with buffers in series where a tap leads by more.
     - the clock arrivals of run r58 after routing: leads 0.494 to 0.568 ns
       after derates, advances 0.507 to 0.592 ns slow and 0.211 to
       0.249 ns fast; the branch buffer now stands beside the tapped
       net's driver, and routing added to every lead (run r53)
     - closed, r58
   * - A7
     - Recomputed with the kit's areas, the duplicate masks give 248 x
       (63.504 + 18.144) = 20,250 um2 rather than 22,000, and the named
       multiplexers 1,572 x 18.144 = 28,520 um2, so the named sources give
       76,640 um2 at most. The tied ``A_BM`` pins may add a tie cell each
       (up to 2,790 um2). The start would then be 2,303,350 um2, 1,650 um2
       inside the aim.
     - minor
     - Each source is measured on the floorplan database before and after,
       tie cells included, before the aim is claimed. The kept half masks
       lose their multiplexers as well.
     - the area by unit and cell kind before and after: 86,373 um2 less at
       the floorplan, tie cells included
     - closed, r58
   * - A8
     - A start exactly at 62.0% with the 24,560 um2 of later cells that the
       plan quotes ends at 2,346,360 um2, above the 2,345,000 um2 ceiling.
       The cell-area goal also stands as a third open row, which the plan's
       closing paragraph did not name.
     - low
     - Measured on release 1.3's floorplan database (2,378,871 um2), the
       flow added 22,892 um2 after the floorplan, so a start at the limit
       ends at 2,344,700 um2. The cell-area row closes with the other two.
     - sign-off's ``cell_area_um2`` (2,325,582 um2 in run s28) and the
       outline check (61.44%)
     - closed, s28
   * - A9
     - The hold argument quoted the fast-corner advance (0.23 to 0.30 ns)
       as the lead. ``A_ADDR`` is launched by the address registers on the
       access gate, which were the earliest leaves in release 1.2, so the
       lead that helps hold there is smaller still.
     - low
     - The hold cells on the memory inputs stay. Hold at the memory inputs
       is judged by sign-off's fast corner on each pin group, not by an
       estimate from the leads.
     - sign-off's hold at the fast corner on the memory inputs (run s28)
     - closed, s28
   * - A10
     - A comparison with release 1.3 from reset fails in its first cycle,
       because none of the changed registers has a reset and both copies
       start at independent values. ``A_BM`` of the weight banks is unknown
       before the first write in release 1.3 and 1 in release 1.4.
     - low
     - Each kept register, and the macro's ``A_BM``, is compared from its
       first load on.
     - ``make check-release-registers``, from each register's first load,
       and its fault copies, which stop all 18 runs
     - closed

The release candidate (run r58) was reviewed once more against the power
target, after sign-off run s28, and the rows below were added.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 22 10

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - A11
     - The workload power is 104.75 mW against release 1.3's 99.78 mW, so
       release 1.4 could not drop in for release 1.3. The clock network
       draws 27.38 mW against 22.19 mW: the tree builder meets the skew
       bound of 0.08 ns with large cells (248 ``sg13g2_buf_16`` and 518
       ``sg13g2_buf_8`` above the leaves, 975 ``sg13g2_buf_8`` leaves), and
       a bound of 0.12 ns misses the 150 ps spread.
     - high
     - Once the tree is built, each tree cell is sized one step down where
       the registers below its parent net stay within a window of 0.125 ns
       and its loads within their slew limit, and again on the extracted
       wires in the ECO stage within 0.135 ns below the latest register.
     - sign-off run s29 on run r61: 98.71 mW, clock network 21.79 mW,
       tree 45,846 um2
     - closed, s29
   * - A12
     - Smaller leaves follow the wires more closely, and the estimate does not
       see the detours round the memories: the gated groups beside them came
       0.08 to 0.14 ns later than placed and the spread was 0.183 ns (run
       r60). A delay buffer ahead of a driver that also clocks a memory's
       branch would shrink that memory's lead.
     - medium
     - In the ECO stage, drivers whose registers are still below the window
       get a buffer ahead of their clock input, kept only where the latest
       stays within it; drivers that clock a memory's branch are left alone.
     - ``make clock-arrivals`` on run r61: spread 0.146 ns slow and
       0.081 ns fast, leads 0.482 to 0.576 ns after derates, advance at
       most 0.631 ns; 4 ps of margin to the spread remain
     - closed, r61
   * - A13
     - Smaller leaves slow the clock edges at the registers, against
       sign-off's 150 ps at the typical corner.
     - low
     - The sizing holds leaves to 0.19 ns at the slow corner, under the ECO
       stage's own 0.20 ns.
     - sign-off's clock pin slew, 128 ps in run s29 (129 ps in s28)
     - closed, s29

Spare cells, release 1.5
------------------------

The revision that adds a field of spare cells, so that later changes can be
made in metal and vias alone, was reviewed before its design work. The
reviewers had the requirements, the plan, release 1.4's README,
specification, physical design, flow scripts and run records, and sign-off's
rules for frozen checks and engineering changes. The review recomputed a
set's area from the kit's LEF (about 330 um2 with the fixes below) and found
that 70 sets fit within the 62.0% start and below the sign-off ceiling of
2,345,000 um2, with about 2,322,000 um2 of standard cells after routing. It
did not check whether the registers' clock spread stays within 150 ps once
placement and the tree are built again with the new leaves, whether the
equivalence checker accepts the spare registers, which have no match in the
RTL, or the tie cells' fanout as sign-off reads it on constant nets. M1 to M5
came from the review, and M6 and M7 were found while the plan was fixed. The
plan was changed for each row below.

As built, a set is 344.7 um2, 14.5 um2 more than the review's figure, which
is the area of two tie cells, and the field starts placement at 61.90%
(Tanzanite-RTP specification, section Area budget). Runs r62 to r66 built
the layout with the field, and r66 is the release layout. Sign-off run s31
is the whole run on it, and run m1 is the metal-only stage's scratch change,
which is not released. M8 to M11 were found while the layout was built.
The three items that the review left unchecked were settled on the release
layout: the spread with the new leaves is row M11, sign-off's equivalence
and RTL comparison accepted the spare registers, and its electrical check
read the tie cells within the fanout limit (run s31).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - M1
     - The plan tied every logic input of a spare, the flip-flops' scan
       enable included, while the scan swap joins ``scan_en`` only on the
       flip-flops that it converts, before the field exists. With the enable
       tied low, the first spare of each chain (about nine spares fall in a
       chain) takes its tied-low data at every shift edge, so no pattern
       from ``scan_in`` reaches ``scan_out`` and the flush fails on all 16
       chains. The enable-tree count (20,765 pins for 20,905 scan
       flip-flops) and the chain check fail as well. With the enable tied
       high, a spare that a later change puts to use keeps loading its scan
       input in function mode.
     - serious
     - A spare flip-flop's scan enable is ``scan_en`` when the field is
       created, and the plan names it with the data input, the clock and
       the reset.
     - the shift cases through every chain with the new chain lengths, 1,306
       and 1,307 flops (``make check-scan``, SCAN PASS); the enable-tree
       count, 21,137 pins (``make check-floorplan``); sign-off's scan-shift
       setup +5.519 ns in run s31
     - closed, s31
   * - M2
     - The field's power was understated. 140 spare flip-flops on ungated
       leaves are clocked on every edge, which at revision 1.2's 0.021 pJ
       for one clock transition gives 0.50 mW at 170 MHz, and twice that
       at the two transitions a cycle that row P8 measured. Their share of
       the tree adds 0.15 to 0.39 mW. Release 1.4 leaves 1.09 mW of
       headroom (98.71 mW against 99.8 mW), and the placement and the tree
       are both built again.
     - medium
     - The two flip-flops of a set hang behind a clock gate of their own,
       which is shut in function mode (its enable held low, see M8) and
       whose test enable is ``scan_en``. The tree gets 70 leaves instead of
       140, the flip-flops draw no clock power in function mode, and the
       gates add 2,159 um2. A metal change joins the enable.
     - sign-off's workload power in run s31: 97.79 mW in all, 0.19 mW in the
       spare field (clock gates 0.18 mW), against release 1.4's 98.71 mW
     - closed, s31
   * - M3
     - The tree builder cannot leave the spare flip-flops alone, since they
       are leaves of the tree. A dont_touch flip-flop stops the tree
       builder, and a free one can be resized or moved by repair.
     - medium
     - Only the spare gates, tie cells and diodes are dont_touch. The
       flip-flops and the clock gate stay free at fixed places, and after
       routing each spare is checked by name for its master and place.
     - the spare report on run r66 (``make spares``): 1,540 spares, 0
       missing, resized or moved
     - closed, r66
   * - M4
     - A fix made long after the release starts from release 1.5 rebuilt
       from its commit. With another thread count or tool version the
       rebuild moves cells, sign-off's frozen check compares the metal
       change with the rebuild and passes, and the new metal no longer fits
       the base layers that went to the chip.
     - medium
     - Release 1.5 records a fingerprint of its base: the placed instances
       with their masters and places, and a digest of the GDS layers below
       Metal1. The metal-only stage refuses to start on a base whose
       fingerprint differs.
     - the metal-only stage's start check on run r66 in run m1, and ``make
       check-metal-start-faults``, which refuses a copy with one cell moved
       by a site
     - closed, m1
   * - M5
     - The plan added the sets after the floorplan but counted them in the
       starting utilization. The outline check reads the floorplan
       database, which would then hold no spare, so the start would read
       61.44% where about 61.88% was meant.
     - low
     - The starting utilization counts the field with the floorplan
       database's cells, whichever stage creates it. The field is placed in
       the floorplan stage, after the power grid.
     - the outline check on the floorplan database of run r66 (61.90% with
       the field); ``make check-outline-faults`` with the field built again
       on a 12 by 9 grid (62.15%, fails)
     - closed, r66
   * - M6
     - A metal change joins a spare input up to about 300 um away. Release
       1.4's flow repairs antennas with diodes, which are base-layer cells,
       so a long new net on a small gate input that breaks the antenna rule
       can be mended in metal only by a jump to a higher layer.
     - medium
     - Every set holds two antenna diodes, connected to nothing, for the
       long nets of a metal change.
     - sign-off's antenna check on the scratch change of run m1, which
       passed
     - closed, m1
   * - M7
     - With one tie cell of each kind in a set, a tie cell drives about 30
       spare inputs, against the library's fanout limit of 8, which
       sign-off's electrical check applies.
     - low
     - A tie cell drives at most eight inputs, so a set has four.
     - sign-off's electrical check in run s31 (19 of 19); the tie fanout in
       the spare report, at most 8 (``make spares``)
     - closed, s31
   * - M8
     - With the clock gate's enable on a tie cell, timing analysis reads the
       gated clock as a constant in function mode, and the tree of run r62
       left 140 spare flip-flops unclocked (``check_setup``: 140 unclocked
       register pins), which sign-off's constraint check fails.
     - serious
     - The enable is the output of the set's first flip-flop, which resets
       to 0 and loads its tied-low data, so the gate stays shut and the
       flip-flops are timed.
     - the spare report's clock gate enables (``make spares``: 70 of 70 held
       low by a flop of their set); sign-off's constraint check in run s31
       (19 of 19)
     - closed, s31
   * - M9
     - A set on the pin edge of an open memory row pushes aside the wrapper
       registers and the pins' wires there. Runs r62 and r63 each left one
       track of global-route overflow beside such a set, at H (886, 187)
       and H (1555, 1757).
     - medium
     - Sets keep clear of a band 40 um beyond the halo along the pin edge of
       a memory that faces open rows, and of the narrow gap to the next
       memory of the row.
     - the overflow check of runs r64 and r66 (none)
     - closed, r66
   * - M10
     - Each tie net was named like its tie cell, and the written netlist then
       held a wire and an instance of one name, which Icarus, Verilator and
       Yosys refuse and sign-off's frozen check stopped on.
     - serious
     - The tie nets are named ``spare_cC_rR_low_N``.
     - sign-off's equivalence, RTL comparison and gate simulation in run s31,
       and the frozen check of run m1, all passed
     - closed, s31
   * - M11
     - The register spread of 150 ps kept 4 ps in release 1.4 (run r61), and
       the ECO stage's last round moves it by about 0.017 ns once the cells
       that it resized are routed again (runs r61, r64 and r65). An aim of
       0.120 ns added 2,011 delay buffers and pushed five memory clocks'
       advance past 0.7 ns (run r63).
     - medium
     - The ECO stage aims at 0.130 ns, keeps a delayed register 0.02 ns
       below the latest, and ends with a round that only delays early
       registers and resizes no clock cell.
     - ``make clock-arrivals`` on run r66: 0.136 ns slow, 0.103 ns fast
     - closed, r66
