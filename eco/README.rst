Release 1.1 engineering change
==============================

Release 1.1 adds the event's hit count to bits 55:40 of the frame header
(Tanzanite-RTP specification, section Hit count). Release 1.0 was handed off
as a routed layout, so the change is made as a functional ECO on that
database. The sources, scripts and layout of release 1.0 stay as they are,
and ``make flow`` still builds them.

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
   * - ``make hits-picture``
     - the layout picture with the added cells marked

The difference script compares the release layout's netlist with the patched
synthesized netlist. The layout's netlist, not the release's synthesis, is
compared because the repair of the layout gave some synthesis net names to
other functions, and a cut point must be a net of the layout. Every net of both gets a functional signature, its values over 8,192
random patterns of the registers, ports and memory outputs, which are named
alike in both. Registers that only the patched netlist has are added, and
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

The stage removes the fill, creates the cells and nets, and places each new
cell at the mean of the release pins it joins and of its new neighbours, then
legalizes with every release cell locked. Each connection to a release signal
goes to the nearest net that carries it through buffers and has room under
the library's fanout limit of 8. New registers hang on clock leaves of their
own, so that no release leaf takes a load and every release register keeps its
clock arrival and transition. A new register takes the nearest new leaf of its
own clock's tree (a frame slot's gated branch, or the free-running tree) that
lies within 100 um and has room. Otherwise the drivers from the nearest
release leaf up to the first net with room are copied, so that the new leaf
has its siblings' depth and cells. Each new register becomes its scan twin and joins
the chain of the nearest release scan flop just after it, with the scan
enable from the nearest carrier with room. The nets whose pins changed lose
their wires and are routed again incrementally. Two rounds of repair then add
buffers and size new cells only, at a setup margin of 0.3 ns, on parasitics
extracted from the routed wires. The fill goes back in and the database is
written as the variant's ``5_route.odb``.

The stage's log, ``build/flow/logs/ihp-sg13g2/tanzanite/hits/5_4_eco.log``,
ends with the cells added, the nets routed again and the release cells moved,
and ``build/flow/reports/ihp-sg13g2/tanzanite/hits/eco_cells.txt`` lists every
added cell with its role.

Sign-off
--------

``signoff/tanzanite_hits.toml`` includes the same locked limits, reads the
patched copy's RTL and bench (``build/hits/signoff.json``, written by ``make
hits-design``) and the patched synthesis, and freezes the release layout's
ports, pins, pin order, outline and placement. Its goals bound the cells added
and allow no cell moved.
