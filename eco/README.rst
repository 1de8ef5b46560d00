Release 1.1 engineering change
==============================

Release 1.1 adds the event's hit count to bits 55:40 of the frame header
(Tanzanite-RTP specification, section Hit count). Release 1.0 was handed off
as a routed layout, so the change is made as a functional ECO on that
database. The sources, scripts and layout of release 1.0 stay as they are,
and ``make flow`` still builds them.

Release 1.1.1 keeps the patch, the frozen keeps and the goal of no moved cell.
It changes the stage (the clock leaves, the free sites and the repair report
below) and takes the ECO's gate-level reference as sign-off's synthesis.

Patch
-----

``hits.patch`` holds every source change of release 1.1 against release 1.0,
for ``patch -p1`` from the project's root.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - files
     - change
   * - ``rtl/tz_input.v``
     - two registered flags per accepted beat and a 16-bit counter that
       saturates at 65,535 and restarts at every end word, with the same
       bypass as the error count for a hit in word 0 of the closing beat
   * - ``rtl/tz_framer.v``
     - each frame slot takes the count with the event identifier on its
       reservation clock; the header carries it in bits 55:40
   * - ``rtl/tanzanite.v``
     - ``event_hits`` from ``u_input`` to ``u_framer``
   * - ``model/``
     - the count as the specification defines it, and the case format's
       repeat and back-pressure commands
   * - ``tests/cases/``
     - every case written again by the model, and the case ``hit_count``
   * - ``tb/``, ``design.json``
     - the folder of the cases as ``+cases=DIR``, a field-by-field message for
       a header that differs, and the run ``hit_count``

``make hits-sources`` copies ``rtl``, ``model``, ``tb``, ``tests`` and
``design.json`` to ``build/hits`` and applies the patch there. The patch is
kept as the difference of a checkout whose sources were changed
(``git diff --binary -- rtl model tb tests design.json``, with new files
added by ``git add -N``).

Stage
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``make hits-synth``
     - the patched RTL synthesized as the release was,
       ``build/hits/synth/tanzanite.v``
   * - ``build/hits/eco/patch.tcl``
     - the cells to add and the register pins to connect again, from
       ``scripts/eco_difference.py``
   * - ``make hits-flow``
     - the ECO stage ``flow/eco_hits.tcl`` on the release's
       ``6_final.odb``, then fill, reports and GDS in the flow variant
       ``hits``
   * - ``make hits-reference``
     - the ECO's gate-level reference, ``build/hits/eco/reference.v``
       (Reference and proofs)
   * - ``make hits-picture``
     - the layout picture with the added cells marked

The difference script compares the release layout's netlist with the patched
synthesized netlist. The layout's netlist, not the release's synthesis, is
compared because the repair of the layout gave some synthesis net names to
other functions, and a cut point must be a net of the layout. Every net of
both gets a functional signature, its values over 8,192 random patterns of
the registers, ports and memory outputs, which are named alike in both.
Registers that only the patched netlist has are added, and
register pins whose function changed are connected again. Their fan-in cones
are copied from the patched netlist down to nets whose function a release net
of the layout already has (or its complement, through an inverter). A release
net is taken only if it is no deeper in logic than the one it stands for, and
only functions that are neither nearly always 0 nor nearly always 1 are
matched. Synthesis buffers are left to the repair. A changed pin whose old
and new functions differ only where a release net selects it gets a
multiplexer in front of it, so that its release cone stays in use. The pins of
one field share one select. Signatures only suggest the cut points. The
equivalence proof of the final layout against the patched RTL decides.

The stage removes the fill and creates the cells and nets. Each new cell's
first place is the mean of the release pins that it joins and of its new
neighbours, which pulls chains of new gates between their ends. The new
registers then go onto new clock leaves (below), and every new cell takes the
free stretch of a row nearest its place, registers and clock drivers first.
The legalization that follows, with every release cell locked, then has
nothing left to move. Each connection to a release signal goes to the nearest
net that carries it through buffers and has room under the library's fanout
limit of 8.

The new registers of each clock branch (a frame slot's gated branch, or the
free-running tree) go in groups of about their release siblings' load, at
most 8, onto new leaves. A new leaf copies the drivers above the nearest
release leaf, up to the first net with room, and each copy stands beside the
cell that it copies, so that the new leaf has its siblings' depth, cells and
wires. Behind a clock gate the release leaves' own parent takes the new
leaves. On the free-running tree a net takes a new branch only while its
transition in the release layout, grown with its load count, stays under
0.20 ns, and never a net that feeds a clock gate, since every register behind
that gate would arrive later. No release leaf takes a register, because a
release leaf that did arrived up to 0.11 ns later once its net was routed
again. After the first routing each new leaf is sized within its family so
that its registers' mean arrival at the slow corner comes nearest the middle
of the arrival range of the release registers on its branch, with its
transition under 0.20 ns, and a leaf still early at its weakest size gets
the delay cell ahead of it that brings it nearest. The log gives the range
and the new registers' arrivals for each branch after every round.

Each new register becomes its scan twin and joins the chain of the nearest
release scan flop just after it, with the scan enable from the nearest
carrier with room. The nets whose pins changed lose their wires and are
routed again incrementally. Two rounds of repair then add buffers and size
new cells only, on parasitics extracted from the routed wires. The setup
margin of 0.3 ns covers the gap between the stage's extraction and
sign-off's, which was up to 0.27 ns on the change's own paths of run r26 and
0.24 ns in run r30. The fill goes back in and the database is written as the
variant's ``5_route.odb``.

The stage's log, ``build/flow/logs/ihp-sg13g2/tanzanite/hits/5_4_eco.log``,
ends with the cells added, the nets routed again and the release cells moved,
and ``build/flow/reports/ihp-sg13g2/tanzanite/hits/eco_cells.txt`` lists every
added cell with its role, and ``eco_repair.tsv`` beside it gives each net
that the repair buffered, with its driver, the span of its loads, the number
of repair cells and the checks they answer (setup, hold, fanout, or
transition and capacitance).

Reference and proofs
--------------------

The ECO's gate-level reference is the patch written on the release
synthesis: ``make hits-reference`` runs the difference script again with
``--synthesis`` and writes ``build/hits/eco/reference.v``, the release's
synthesized netlist with the patch's cells and register pins, each joined to
the synthesis net of the same name where it has the same function, else to
the shallowest net with that function. This is the ECO's netlist before
placement, clock leaves, scan and repair. The patch that the script finds on
the way must equal the one that the layout was built from. One join of the
patch is a complement that only the release layout's repair made (the
inverter ``rebuffer25915`` on ``u_framer.prefetch_data[43]``), so the script
copies that inverter from the layout into the reference; any other join that
the synthesis lacks stops it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - netlist
     - against
     - by
   * - ECO reference
     - patched RTL
     - the project's proof, ``make VARIANT=hits equivalence``
       (``build/hits-checks/eq-synth``), with the release synthesis' stages
       as hints
   * - ECO layout netlist
     - patched RTL
     - the same target (``build/hits-checks/eq``), and sign-off's rtl check,
       whose array products rest on its random runs as at release 1.0
   * - ECO layout
     - ECO reference
     - sign-off's equiv check, register by register
   * - reference with header bit 40 inverted
     - patched RTL
     - ``make VARIANT=hits equivalence-faults``, which must end in a
       difference with a counterexample

The fault inverts the D pin of the output register of header bit 40, whose
hold loop then toggles, so the proof finds the difference within a few
cycles. Inverted at a frame slot's hit register, the bit shows only at the
end of an event, and the proof ended without an answer.

Sign-off
--------

``signoff/tanzanite_hits.toml`` includes the same locked limits, reads the
patched copy's RTL and bench (``build/hits/signoff.json``, written by ``make
hits-design``) and the ECO reference as its synthesis, and freezes the
release layout's ports, pins, pin order, outline and placement. Its goals
bound the cells added and allow no cell moved.
