export DESIGN_NAME = tanzanite
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# memories
export SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib

# corners, memories included; the memories' timing views are run-time copies
# with a corrected output load limit (see the Makefile)
export SRAM_VIEWS = $(PROJECT_DIR)/build/views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib

# outline, fixed at RTL freeze
export CORE_WIDTH = 2712
export CORE_HEIGHT = 1937
export OUTLINE_MARGIN = 10
export DIE_AREA = 0 0 $(shell awk 'BEGIN { print $(CORE_WIDTH) + 2 * $(OUTLINE_MARGIN), $(CORE_HEIGHT) + 2 * $(OUTLINE_MARGIN) }')
export CORE_AREA = $(OUTLINE_MARGIN) $(OUTLINE_MARGIN) $(shell awk 'BEGIN { print $(CORE_WIDTH) + $(OUTLINE_MARGIN), $(CORE_HEIGHT) + $(OUTLINE_MARGIN) }')

# floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
# one adjustment for the placer's routing estimate; global routing sets its own
export ROUTING_LAYER_ADJUSTMENT = 0.15
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_EXCLUDE = *u_reset_sync*
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# spare cells for metal-only changes, fixed before placement so that the
# floorplan database and its utilization count them
export POST_PDN_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_COLUMNS = 10
export SPARE_ROWS = 7
export SPARE_PIN_CLEARANCE = 40

# placement
# The chains are stitched by the cells' places after global placement. Stitched
# on a rough placement before it, the links of registers that placement then
# moved into a memory channel ran from its mouth to the far end (run r48).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/memory_clocks.tcl
# the tree builder would spend up to a tenth of the period on skew for timing;
# the plan holds the registers within 150 ps, less a reserve for routing and
# for the memory branches. With a bound of 0.12 ns the tree of release 1.4's
# netlist kept 153 ps of skew with inverters (run r50) and 182 ps with
# buffers alone (run r51); 0.08 ns gives 78 ps. These arguments replace the
# flow's own, so the cluster size of 8, which the library's fanout limit
# needs, is repeated here
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.08
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# each memory clock leads its output registers by at least 0.45 ns after the
# constraints' derates, against the 0.40 ns of the timing budget, and by at
# most 0.60 ns before derates, since the advance limit is 0.7 ns. With the
# branch buffer beside the tapped net's driver, routing added 0.02 to 0.26 ns
# to every lead (run r53), where the long wire routed on the clock layers came
# out faster than priced; with the buffer at the memory it had taken up to
# 0.085 ns off a lead (run r44), and the least lead was 0.50 ns
export MEMORY_CLOCK_LEAD = 0.45
export MEMORY_CLOCK_LEAD_MOST = 0.60
export MEMORY_CLOCK_DERATES = 0.95 1.05
# once routed, the ECO stage holds each memory clock's advance on the
# registers' mean to 50 ps inside the 0.7 ns limit
export MEMORY_CLOCK_ADVANCE_MOST = 0.65
# the branch buffer drives about 1,000 um of wire from the tree to the memory
export MEMORY_CLOCK_BUFFER = sg13g2_buf_16
export HOLD_SLACK_MARGIN = 0.1
# sign-off's slow corner takes 12% more wire capacitance than the flow's estimate
export SETUP_SLACK_MARGIN = 0.2

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
