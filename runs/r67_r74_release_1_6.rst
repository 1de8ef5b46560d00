Release 1.6: the reset mends (runs r67 to r74, m2)
===================================================

Release 1.6 is release 1.5 with two faults of its RTL mended and the block
laid out again. Its function, ports, pins, outline, memory places, power
grid, scan structure and spare field are release 1.5's. Runs r67 to r74
built the layout from synthesis, r74 is the release layout (the same DEF as
r70, md5 5f5dd9cd), and run m2 is the metal-only stage's scratch change on
it, which is not released. Sign-off run s33 judged r74, and run s34 rebuilt it in a clean clone and passed with the release bars.

The two RTL mends
-----------------

A reset asserted inside the capture window of the edge at which a weight
bank's wrapper registered a write could leave ``memory_enable`` and
``write_enable`` set while ``address_reg`` took another address, so the
macro wrote a payload word over a weight outside the packet. The wrappers'
three access flags now take the internal reset, so the macro is deselected
from the assertion on. ``make check-reset-cut`` simulates the synthesized
netlist with every register that captures at the cut edge loading X, and
compares all 1,024 weight words after the reset:

.. code-block:: text

    release 1.5's RTL: RESET CUT FAIL: 16 of 16 cuts changed a weight outside the packet, lost a later packet or opened another memory to a write
    this RTL:          cut at edge 19 ... A_MEN 0, A_WEN 0, A_ADDR xxxxxxxx; 0 words outside the packet changed ... RESET CUT PASS

The mend holds only if the reset clears the flags before the macros' next
edge, 4.21 ns after the cut edge at the slow corner (5.88 ns less the 0.7 ns
advance and the macros' 0.97 ns setup of a falling ``A_MEN``). The timer does
not follow an assertion through the synchronizer's clear, and on r67 nothing
bounded the reset tree: it reached the flags 3.1 to 3.5 ns after the
synchronizer's clock through chains of nine buffers, which with the port and
the flags' own clear passes 4.21 ns. The constraints now bound ``rst_n`` to
the synchronizer's clear pins at 1.0 ns and the synchronizer's clock to the
flags' reset pins at 2.4 ns. On r74 these read 0.33 ns and 1.83 ns.

After a reset the drain windows were taken again from ``drain_count`` at the
first edge, which shut every segment east of column 3 for 3 to 7 edges while
an interrupted layer's sums were still in the chain. A flush flag, set by the
reset, keeps every window open until the count runs out. ``make
check-drain-reset`` resets the block at 75 points of an event's schedule; on
release 1.5's RTL the drain check of row 0, column 4 fires at the fourth
rising edge after ``rst_n`` rises.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - spread slow (ns)
     - note
   * - r67
     - the RTL mends, release 1.5's flow
     - 1 track over, V (900, 166)
     - 0.138
     - ``u_act_bank3`` and ``u_tile_store0`` advance 0.749 and 0.751 ns
       against 0.7 ns
   * - r68
     - ECO stage holds each memory's advance to 0.65 ns; reset tree bound
     - 2 tracks over, V (1994, 180) and V (1260, 245)
     - 0.132
     - ``rst_n`` to the bypass multiplexer 1.02 ns against a 1.0 ns bound
       that covered it
   * - r69
     - 1.0 ns bound ends at the synchronizer; Metal2 reserve 0.60
     - 1 track over, V (907, 151)
     - 0.156
     - one leaf reached four spare sets' gates over about 550 um
   * - r70
     - leaf trim counts registers behind gates; Metal2 reserve 0.5
     - 1 track over, V (893, 151), after the repairs
     - 0.144
     - the first global route left none
   * - r71
     - 30% of each channel mouth between memories of a row kept from the
       placer
     - 2 tracks over at the corners of the mouths
     - not measured
     - stopped in the ECO stage; reverted
   * - r72
     - a full global route after the repairs
     - none
     - 0.171
     - latest the weight banks' output and write gates
   * - r73
     - r72 with up to two more delay rounds
     - none
     - 0.171
     - 25 early drivers could not be delayed; reverted with r72's change
   * - r74
     - r70's flow (release layout)
     - 1 track over, V (893, 151), open
     - 0.144
     - DEF md5 5f5dd9cd, as r70

Causes and fixes
----------------

Routing makes the registers later than the tree step prices them, while a
memory's branch, one strong buffer on the clock layers, keeps its time. In
r67 the registers' mean came 0.13 ns later than after the tree and two
memories led it by 0.75 ns. The ECO stage now adds a buffer ahead of the
branch buffer on the extracted wires while a memory leads the mean by more
than 0.65 ns and its output registers keep 0.45 ns of lead after derates. On
r74 it added four (``u_weight_bank0``, two on ``u_weight_bank2``,
``u_weight_bank3``), and the advances are 0.542 to 0.647 ns.

The reset bound first named every path from ``rst_n`` (r68), and the
bypass multiplexer's shift input, which has no part in the assertion budget,
came 1.02 ns after the port. The 1.0 ns bound now ends at the synchronizer's
clear pins, and the port keeps 3.0 ns elsewhere.

In r69 one leaf buffer drove four spare sets' clock gates over about 550 um of
wire, and their flops came 15 ps after every other register (0.156 ns). The
ECO stage's leaf trim counted only the registers on a leaf's own net, so it
never saw them. A leaf's registers now include those behind the gates on its
net. r70 read 0.144 ns.

Every run from r67 left one or two gcell edges one track over the adjusted
capacity, all with raw tracks free, and detailed routing ended with no
violation each time. The edges lie under TopMetal1 straps, whose supply via
stacks leave a gcell 8 to 10 of about 19 vertical tracks, and in r67, r69 and
r70 at the mouth of the channel between ``u_weight_bank0`` and
``u_weight_bank1``, where the weight row select gathers the four weight
banks' read data at up to 92% local density. A lower Metal2 reserve moved
the edge but did not clear it (r69, r70). A partial blockage over the
channel mouths moved the crowding to the blockages' corners (r71). A full
global route after the repairs cleared it (r72), but the new wires left the
ECO stage with a spread of 0.171 ns, and more delay rounds could not move
the 25 drivers that set its early end (r73). r74 is r70's flow, with the
edge open in ``signoff/pending``.

Run r74, routed (``make clock-arrivals``):

- register spread 0.144 ns slow (mean insertion 2.059 ns), 0.093 ns fast
- memory clock leads 0.500 to 0.606 ns after derates; advance 0.542 to
  0.647 ns slow
- ECO stage: setup +0.278 ns slow and hold +0.009 ns fast before it,
  +0.242 ns and +0.104 ns after it; the worst slow setup is now the reset
  tree bound's group, and the clock group's worst is about +0.3 ns

The scratch metal change (run m2)
---------------------------------

``make metal-change`` on r74 after ``make base-fingerprint RUN=r74``: the
start check matched 311,557 instances and the layers below Metal1, the
scratch change joined the same ten pins of set ``spare_c4_r3`` as in run m1,
and 9 nets were routed again with 0 routing and 0 antenna violations, in 55
seconds on four threads. Sign-off on ``signoff/tanzanite-metal.toml``,
``--only frozen,slack,routing,antenna`` on four threads, passed all four in
10 minutes: base layers, pins and outline with 0 changes, cells_added,
cells_removed, cells_moved and cells_resized all 0, nets_rerouted 9, setup
+0.201 ns and hold +0.069 ns. The goals check was not in the list, as on m1.
