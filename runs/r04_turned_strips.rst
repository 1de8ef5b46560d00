r04: eleven columns on the first floorplan
==========================================

The design at eleven columns was placed on a core of 2,643 x 1,888 um with
the plan's turned strips, and taken on to routing.

Placement reached WNS -0.20 ns and TNS -0.50 ns at the slow corner, and the
tree stage ran. Global routing then stopped before it routed a net:

::

    [ERROR DRT-0073] No access point for u_tile_store1.u_macro/A_DOUT[0]
    (RM_IHPSG13_1P_256x64_c2_bm_bist). 692 pins have none (... A_ADDR[0] E: 1,
    ... A_ADDR[0] W: 1, ...)

Diagnosis
---------

The memory's signal pins are Metal2 shapes on one long edge. In a turned strip
(R90 or R270) they run east-west, across the vertical Metal2 tracks, and the
router finds no access point for any of the 692 pins in either turned
orientation. The unturned strips (R0 and MX) route.

Fix
---

Every strip lies flat. The four strips that stood upright are stacked on the
corner strips instead: both tile stores under ``u_act_bank0`` and
``u_act_bank3`` under ``u_act_bank2``, pins south, and ``u_weight_bank3`` above
``u_weight_bank0``, pins north, each with an 80 um channel for the pins and
the wrapper registers of the strip above it. With no turned strip, the
Metal5 macro grid needs only one orientation (review finding R9). The west
pins were moved below the west stack and the east pins above the south-east
strip, so that no pin stands behind a memory.
