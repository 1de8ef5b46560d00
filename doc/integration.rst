Tanzanite-RTP integration
=========================

``tanzanite`` is delivered as a hard block for the RICH trigger ASIC. It sits
between the hit concentrator on its west side and the trigger decision block
on its east side, and needs one clock, one reset and the two supplies.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the merged layout, memories included
   * - LEF
     - the abstract, with pins on Metal3 at the west and east edges and the
       supply pins on TopMetal1
   * - Liberty
     - one timing model at the slow corner (1.08 V, 125 C) and one at the fast
       corner (1.32 V, -40 C), each written in a session of its own
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics of each corner
   * - SDC
     - the constraints of the functional and the scan shift mode
   * - pin order
     - every pin with its edge, layer and position

Supplies
--------

The block uses ``VDD`` and ``VSS`` only. The memories' periphery and array
supplies are joined to ``VDD`` inside the block. The supply pins are the
TopMetal1 straps, which run north-south at a 35 um pitch, and the chip grid
lands on them from TopMetal2. The block places nothing on TopMetal2. The
static IR drop inside the block is held to the specification's 3% of the
supply on each rail, so the chip grid must keep its own drop to the straps
within the rest of the chip's budget.

Clock and reset
---------------

``clk`` runs at 155 MHz in functional operation and at 50 MHz during scan
shift. The port budgets count from the mean clock arrival at the block's
registers, which the Liberty views give as the clock pin's insertion delay.

``rst_n`` may be asserted at any time. Its release is synchronized inside
the block, and ``in_ready`` rises no earlier than the third clock edge after
the release. After a reset the weights are still in the memories, but the
descriptor table and the control registers hold their reset values, so the
layer shifts and thresholds must be written again before the first event.

Test
----

Scan shift runs with ``scan_en`` high and ``rst_n`` high, at 50 MHz, through
16 chains from ``scan_in[i]`` to ``scan_out[i]``. The two flip-flops of the
reset synchronizer are not scanned. In functional operation ``scan_en`` must
be held low; the clock gates' test enables follow it.

Ports seen from the chip
------------------------

The west stream expects its data 2.9 ns after the clock at the block's
registers and must take ``in_ready`` within 2.9 ns before the next edge. The
east stream delivers its outputs within 6.45 - 2.6 ns of the clock and
accepts ``out_ready`` up to 2.6 ns after it. Inputs are timed with a
``sg13g2_buf_4`` driver and outputs with a 10 fF load; a different driver or a
longer wire at the chip level must be timed again with the Liberty views.
