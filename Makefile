include tools/tools.mk
include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export NUM_CORES ?= 8
COLUMNS ?= 11
TRANSPORT_STAGES ?= 1

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
STAMPS := $(BUILD)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK)

# the routed layout that the checks read
LAYOUT_RESULTS := $(RESULTS)
LAYOUT_DATABASE := $(LAYOUT_RESULTS)/6_final.odb
LAYOUT_SPEF := $(LAYOUT_RESULTS)/6_final.spef
LAYOUT_NETLIST := $(LAYOUT_RESULTS)/6_final.v
LAYOUT_GDS := $(LAYOUT_RESULTS)/6_final.gds
LAYOUT_FLOW := flow
CHECK_FOLDER := $(BUILD)
VIEWS := $(BUILD)/views
LOOP_RECORD := runs/loops.rst
LATENCY_RECORD := runs/latency.rst

# The fault inverts the D pin of the output register of header bit 40, whose
# hold loop then toggles, so the proof finds the difference at out_data[40]
# within two cycles.
EQ_FAULT_CELL = u_framer.out_data[40]$$_DFFE_PN0P_

.PHONY: all synth floorplan place cts route eco finish flow check check-bench check-cases check-flow check-layout signoff \
        check-early check-floorplan check-moved-macro clean FORCE \
        views latency loops check-loops-faults check-routed check-routed-faults targets \
        clock-arrivals check-arrivals-faults route-overflow check-overflow-faults \
        clock-levels check-levels-faults

all: place check-floorplan

include tools/bench.mk
include tools/sim.mk
include tools/equivalence.mk
include scripts/test.mk
include tests/side_by_side/side_by_side.mk
include scripts/power.mk
include scripts/area.mk

# Stage stamps change only when the content of their inputs changes, so that a
# fresh checkout beside an older build redoes only the stages whose inputs
# differ. Each make writes its own temporary file, because checks that run side
# by side all renew the stamps.
define content_stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$; trap 'rm -f $$$$new' EXIT; \
	{ echo "$(3)"; cat $(2); } | sha1sum > $$$$new && { cmp -s $$$$new $$@ || mv $$$$new $$@; }
endef

$(eval $(call content_stamp,rtl,$(VERILOG_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc,COLUMNS=$(COLUMNS) TRANSPORT_STAGES=$(TRANSPORT_STAGES)))
$(eval $(call content_stamp,floorplan,flow/config.mk constraints/flow.sdc flow/tracks.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/macro_places.tcl flow/tapcell.tcl flow/pdn.tcl flow/spares.tcl,))
$(eval $(call content_stamp,place,flow/scan_stitch.tcl,))
$(eval $(call content_stamp,route,flow/route_layers.tcl,))
ECO_MARGINS := ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.05 ECO_SLEW_MARGIN=20
CLOCK_TREE_CELLS := {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
# sign-off holds the registers' clock pins to 150 ps at the typical corner,
# which the slow corner reaches at about 0.23 ns, so the ECO stage sizes the
# leaves to 0.20 ns and the rest of the tree to the constraints' 0.3 ns less a
# margin
CLOCK_LEAF_SLEW := 0.20
CLOCK_TREE_SLEW := 0.28
# After the tree is built its cells are sized down for power while the
# registers stay within a window of 0.125 ns at the slow corner, with the
# placement's wire estimate. Routed, the gated groups beside the memories came
# up to 0.14 ns later than placed and the spread was 0.183 ns (run r60), so the
# ECO stage sizes and delays once more on the extracted wires. Leaves keep a
# slew of 0.19 ns at the slow corner, which gave 131 to 135 ps at the typical
# corner (runs r60 and r61) against sign-off's 150 ps.
CLOCK_POWER_SPREAD := 0.120
CLOCK_POWER_LEAF_SLEW := 0.19
CLOCK_POWER := CLOCK_TREE_CELLS="$(CLOCK_TREE_CELLS)" CLOCK_TREE_SLEW=$(CLOCK_TREE_SLEW) \
               CLOCK_POWER_SPREAD=$(CLOCK_POWER_SPREAD) CLOCK_POWER_LEAF_SLEW=$(CLOCK_POWER_LEAF_SLEW)
$(eval $(call content_stamp,cts,flow/memory_clocks.tcl flow/cts.tcl flow/clock_leaves.tcl,$(CLOCK_POWER)))
# In the ECO stage the tree is sized down for power within 0.130 ns below the
# latest register, and registers still early are delayed by a buffer ahead of
# their driver, to at most 0.02 ns below the latest. The stage times with the
# constraints' late derate of 1.05, so the aim is 0.124 ns without it. The
# spread must keep 10 ps below the plan's 150 ps. The rounds after the aim and
# the final extraction added 0.017 ns in run r61 (aim 0.135 ns, spread
# 0.146 ns); an aim of 0.120 ns took 2,000 delay buffers, brought delayed
# spare flops in last, and pushed five memory clocks' advance past 0.7 ns
# (run r63).
CLOCK_SPREAD_AIM := 0.130
CLOCK_DELAY_GUARD := 0.02
CLOCK_DELAY_BUFFER := sg13g2_buf_1
$(eval $(call content_stamp,eco,flow/eco.tcl flow/clock_leaves.tcl,$(ECO_MARGINS) $(CLOCK_TREE_CELLS) $(CLOCK_LEAF_SLEW) $(CLOCK_TREE_SLEW) $(CLOCK_SPREAD_AIM) $(CLOCK_DELAY_GUARD) $(CLOCK_DELAY_BUFFER) $(CLOCK_POWER_LEAF_SLEW)))

# the memories' Liberty gives the output load limit as 6.4e-14, in farads where
# its unit is the picofarad, so no load meets it; the flow reads copies with the
# tables' own largest load, 0.064 pF
SRAM_LIBS := $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib \
             $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
$(SRAM_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(SRAM_VIEWS)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# synthesis at the slow corner, memories last; fault cases synthesize their
# copies of the RTL with the same settings
SYNTH_SETTINGS = DESIGN_NAME=$(DESIGN_NAME) SDC_FILE=constraints/func.sdc \
	SYNTH_PARAMETERS="COLUMNS=$(COLUMNS) TRANSPORT_STAGES=$(TRANSPORT_STAGES)" \
	SYNTH_RESET=rst_n SYNTH_EFFORT=high \
	SYNTH_LIBS="$(SLOW_LIB_FILES)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*"
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/rtl | $(SRAM_LIBS)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_SETTINGS) VERILOG_FILES="$(VERILOG_FILES)" SYNTH_RESULTS=$(SYNTH_DIR) \
	$(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

# each stage starts again when its input or its own scripts change
$(RESULTS)/1_synth.odb: $(NETLIST) $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/flow.sdc)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb.def
$(RESULTS)/3_place.odb.def: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-place
	$(ORFS) 3_place.odb.def

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb.def $(STAMPS)/cts
	$(CLOCK_POWER) $(ORFS) do-cts

# The router writes a congestion report only when some edge is over, so the
# reports of an earlier run go first: one left behind was read as this run's
# overflow (run r44).
route: $(RESULTS)/5_2_route.odb
$(RESULTS)/5_2_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route
	rm -f $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/congestion*.rpt
	$(ORFS) do-route

# repair on the routed layout with its extracted parasitics; the result takes
# the place of the router's as the input of the last stage
ECO_DONE := $(RESULTS)/5_4_eco.done
eco: $(ECO_DONE)
$(ECO_DONE): $(RESULTS)/5_2_route.odb $(STAMPS)/eco
	ECO_INPUT=$(RESULTS)/5_2_route.odb ECO_OUTPUT=$(RESULTS)/5_route.odb \
	ECO_DRC_REPORT=$(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/5_route_drc.rpt \
	$(ECO_MARGINS) FLOW_DIR=$(FLOW_DIR) CLOCK_TREE_CELLS="$(CLOCK_TREE_CELLS)" CLOCK_LEAF_SLEW=$(CLOCK_LEAF_SLEW) CLOCK_TREE_SLEW=$(CLOCK_TREE_SLEW) \
	CLOCK_SPREAD_AIM=$(CLOCK_SPREAD_AIM) CLOCK_DELAY_GUARD=$(CLOCK_DELAY_GUARD) CLOCK_DELAY_BUFFER=$(CLOCK_DELAY_BUFFER) \
	CLOCK_POWER_LEAF_SLEW=$(CLOCK_POWER_LEAF_SLEW) \
	DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/eco.tcl 2>&1 | tee $(RESULTS)/5_4_eco.log
	grep -q '^ECO after: slow setup' $(RESULTS)/5_4_eco.log
	touch $@

# fill, the final database, netlist, parasitics and reports, then the merged
# GDS, which only some checks read
FINISH_DONE := $(RESULTS)/6_finish.done
finish: $(FINISH_DONE)
$(FINISH_DONE): $(ECO_DONE)
	$(ORFS) do-finish
	touch $@

GDS := $(RESULTS)/6_final.gds
flow: $(GDS)
$(GDS): $(FINISH_DONE)
	$(ORFS) do-gds

# the placed layout against the floorplan and scan targets
CHECK = CHECK_DEF=$(RESULTS)/3_place.odb.def FLOW_DIR=$(FLOW_DIR) \
	CHECK_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	UTILIZATION_MIN=$(UTILIZATION_MIN) UTILIZATION_MAX=$(UTILIZATION_MAX) \
	$(OPENROAD_EXE) -exit scripts/check_floorplan.tcl
UTILIZATION_MIN ?= 0.50
UTILIZATION_MAX ?= 0.72
check-floorplan: $(RESULTS)/3_place.odb.def
	$(CHECK)

# the same check on a copy with one memory moved must fail
check-moved-macro: $(RESULTS)/3_place.odb.def
	! CHECK_MOVE='u_act_bank1?u_macro' $(CHECK)

# constraints and taps of the placed layout, in every mode and corner
check-early: $(RESULTS)/3_place.odb.def
	signoff run signoff/tanzanite.toml --early $(RESULTS)/3_place.odb.def -j $(CHECK_THREADS) --out $(BUILD)/signoff-early

# test cases are generated files: they must equal a fresh run of their generator
check-cases:
	python3 model/timing.py > /dev/null
	python3 model/check_network.py
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/make_cases.py --directory $(BUILD)/cases > $(BUILD)/cases-summary.txt
	diff -r tests/cases $(BUILD)/cases

# the bench, its coverage and its mutants on the RTL, on six threads so that
# it runs beside placement and the flow on a machine of 15 or more
BENCH_THREADS ?= 6
check-bench:
	signoff run signoff/tanzanite.toml --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) --out $(BUILD)/signoff-bench

check-flow: check-floorplan check-moved-macro check-early

# the routed layout: its own checks, the scan and four-state simulations and
# the proof against the RTL
check-layout: flow check-routed check-routed-faults spares check-spares-faults check-tests equivalence equivalence-faults check-views \
              check-views-faults check-pins check-pins-faults check-arrivals-faults check-loops-faults check-overflow-faults

# The test command of the README, also run by continuous integration. Each
# check names the step that it needs (none, place, finish or flow) and its
# threads, and checks that write the same build folder name it last and never
# run together. The checks run side by side on at most CHECK_CORES threads, and
# the summary counts them in this order. Placement, the flow up to the final
# database and the merged GDS are steps, which are not counted, and when one
# fails every check that needs it fails without running, since each would start
# the same stages again.
CHECKS = \
	check-cases:none:1 \
	check-bench:none:$(BENCH_THREADS) \
	check-side-by-side:none:$(SIDE_BY_SIDE_THREADS):side-by-side/compare \
	check-side-by-side-faults:none:$(SIDE_BY_SIDE_THREADS):side-by-side/compare \
	check-release-registers:none:$(RELEASE_REGISTERS_THREADS) \
	check-release-registers-faults:none:$(RELEASE_REGISTERS_THREADS) \
	check-gate-checks-faults:none:$(SIDE_BY_SIDE_THREADS) \
	check-shift-case-fault:none:$(SIDE_BY_SIDE_THREADS) \
	check-confidence-fault:none:$(SIDE_BY_SIDE_THREADS) \
	check-count-faults:none:1 \
	check-xcheck-rtl:none:$(SIM_THREADS) \
	check-xcheck-broken:none:$(SIM_THREADS) \
	check-drain-reset:none:$(SIM_THREADS) \
	check-drain-reset-broken:none:$(SIM_THREADS) \
	check-power-up:none:$(SIM_THREADS) \
	check-power-up-broken:none:$(SIM_THREADS) \
	check-shift-reset:none:$(SIM_THREADS) \
	check-shift-reset-broken:none:$(SIM_THREADS) \
	check-floorplan:place:1 \
	check-moved-macro:place:1 \
	check-early:place:$(CHECK_THREADS) \
	check-outline-faults:place:$(CHECK_THREADS) \
	check-area-faults:place:$(CHECK_THREADS) \
	check-reset-cut:place:$(RESET_CUT_THREADS) \
	check-reset-cut-faults:place:$(RESET_CUT_THREADS) \
	check-routed:flow:$(CHECK_THREADS):routed-check \
	check-routed-faults:flow:$(CHECK_THREADS):routed-check \
	spares:finish:1:spares \
	check-spares-faults:finish:1:spares \
	check-scan:finish:$(SIM_THREADS):scan \
	check-scan-broken:finish:$(SIM_THREADS):scan \
	check-xcheck-netlist:finish:$(SIM_THREADS) \
	equivalence:finish:$(EQ_THREADS) \
	equivalence-faults:finish:$(EQ_THREADS) \
	check-views:flow:$(CHECK_THREADS):views \
	check-views-faults:flow:$(CHECK_THREADS):views \
	check-pins:finish:1:views \
	check-pins-faults:finish:1:views \
	check-arrivals-faults:finish:$(CHECK_THREADS):arrivals \
	check-loops-faults:finish:$(CHECK_THREADS) \
	check-levels-faults:finish:$(CHECK_THREADS) \
	check-overflow-faults:finish:1:arrivals \
	check-metal-start-faults:flow:1

# The flow keeps NUM_CORES, since its runs repeat exactly only at a fixed
# thread count, and the GDS merge takes one thread.
CHECK_STEPS = place:none:$(NUM_CORES) finish:place:$(NUM_CORES) flow:finish:1
CHECK_CORES ?= $(shell nproc)
CHECK_LOGS := $(BUILD)/check-logs
CHECK_TIMEOUT ?= 7200
RUN_CHECKS = python3 scripts/run_checks.py --timeout $(CHECK_TIMEOUT)
check:
	@$(RUN_CHECKS) --make '$(MAKE)' --cores $(CHECK_CORES) --logs $(CHECK_LOGS) $(addprefix --step ,$(CHECK_STEPS)) $(CHECKS)

# The same runner on one check that passes, one that fails and one without a
# rule must count one passed and two failed, and fail. Beside a failed step,
# two checks that each wait for the other must both pass and the check that
# needs the step must fail without running. The same pair must fail when one
# thread or one folder keeps them apart, and a check past its time-out fails.
COUNT_FAULTS := $(BUILD)/count-faults
COUNT_RUN = $(RUN_CHECKS) --make '$(MAKE)' --logs $(COUNT_FAULTS)/logs
COUNT_PAIR := count-fault-first count-fault-second
.PHONY: check-count-faults count-fault-pass count-fault-fail count-fault-slow count-fault-after-step $(COUNT_PAIR)
count-fault-pass:
	@true

count-fault-fail:
	@false

count-fault-slow:
	@sleep 60

count-fault-after-step:
	@touch $(COUNT_FAULTS)/after-step.ran

$(COUNT_PAIR):
	@touch $(COUNT_FAULTS)/$@.started
	@for tries in 1 2 3 4 5 6 7 8 9 10; do \
	  test -f $(COUNT_FAULTS)/$(filter-out $@,$(COUNT_PAIR)).started && exit 0; sleep 0.5; \
	done; \
	echo "$@: $(filter-out $@,$(COUNT_PAIR)) did not start within 5 s"; exit 1

count_case = rm -f $(COUNT_FAULTS)/*.started $(COUNT_FAULTS)/*.ran; \
	! $(COUNT_RUN) $(1) 2>&1 | tee $(COUNT_FAULTS)/$(2).log

check-count-faults:
	rm -rf $(COUNT_FAULTS)
	mkdir -p $(COUNT_FAULTS)
	$(call count_case,count-fault-pass count-fault-fail count-fault-without-rule,checks)
	grep -qx 'pass  count-fault-pass' $(COUNT_FAULTS)/checks.log
	grep -qx 'FAIL  count-fault-fail: exit 2' $(COUNT_FAULTS)/checks.log
	grep -qx 'FAIL  count-fault-without-rule: exit 2' $(COUNT_FAULTS)/checks.log
	test "$$(tail -n 1 $(COUNT_FAULTS)/checks.log)" = 'checks: 1 passed, 2 failed'
	$(call count_case,--cores 2 --step count-fault-fail count-fault-first count-fault-after-step:count-fault-fail count-fault-second,step)
	grep -qx 'pass  count-fault-first' $(COUNT_FAULTS)/step.log
	grep -qx 'FAIL  count-fault-after-step: not run, step count-fault-fail failed' $(COUNT_FAULTS)/step.log
	grep -qx 'pass  count-fault-second' $(COUNT_FAULTS)/step.log
	test "$$(grep -oE '^(pass|FAIL)  [a-z-]+' $(COUNT_FAULTS)/step.log | cut -c 7- | paste -sd ' ')" = \
	  'count-fault-first count-fault-after-step count-fault-second'
	test "$$(tail -n 1 $(COUNT_FAULTS)/step.log)" = 'checks: 2 passed, 1 failed'
	test ! -e $(COUNT_FAULTS)/after-step.ran
	$(call count_case,--cores 1 $(COUNT_PAIR),one-thread)
	grep -qx 'FAIL  count-fault-first: exit 2' $(COUNT_FAULTS)/one-thread.log
	test "$$(tail -n 1 $(COUNT_FAULTS)/one-thread.log)" = 'checks: 1 passed, 1 failed'
	$(call count_case,--cores 2 $(addsuffix :none:1:meeting,$(COUNT_PAIR)),one-folder)
	grep -qx 'FAIL  count-fault-first: exit 2' $(COUNT_FAULTS)/one-folder.log
	test "$$(tail -n 1 $(COUNT_FAULTS)/one-folder.log)" = 'checks: 1 passed, 1 failed'
	$(call count_case,--timeout 1 count-fault-slow count-fault-pass,slow)
	grep -qx 'FAIL  count-fault-slow: time-out after 1 s' $(COUNT_FAULTS)/slow.log
	test "$$(tail -n 1 $(COUNT_FAULTS)/slow.log)" = 'checks: 1 passed, 1 failed'

# every stage from the sources, the sign-off command and the project's own scripts
SIGNOFF_FLAGS ?=
signoff: flow views
	signoff run signoff/tanzanite.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-floorplan check-routed check-tests check-views check-pins targets spares
	$(MAKE) --no-print-directory power-estimate power-groups check-power-groups-faults

# routed result of the flow, and the reports and logs of the layout under check
ROUTED := $(RESULTS)/6_final.odb
FLOW_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
FLOW_LOGS := $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
CHECK_THREADS ?= 4
OPENROAD_RUN = $(OPENROAD_EXE) -threads $(CHECK_THREADS) -exit
MODES := func shift
SLOW_CORNER := $(patsubst sg13g2_stdcell_%,%,$(basename $(notdir $(firstword $(SLOW_LIB_FILES)))))
FAST_CORNER := $(patsubst sg13g2_stdcell_%,%,$(basename $(notdir $(firstword $(FAST_LIB_FILES)))))

# hand-off views
VIEW_WORK := $(CHECK_FOLDER)/views-work
VIEW := $(VIEWS)/$(DESIGN_NAME)
VIEW_FILES := $(VIEW).gds $(VIEW).lef $(VIEW)_$(SLOW_CORNER).lib $(VIEW)_$(FAST_CORNER).lib $(VIEW).v \
              $(VIEW)_$(SLOW_CORNER).spef $(VIEW)_$(FAST_CORNER).spef $(foreach mode,$(MODES),$(VIEW)_$(mode).sdc) \
              $(VIEW).pins
views: $(VIEW_FILES)

# the GDS is written beside the final database, which has no rule of its own here,
# so that asking for views never starts the flow again
$(VIEW).gds: $(LAYOUT_DATABASE)
	mkdir -p $(VIEWS)
	test $(LAYOUT_GDS) -nt $(LAYOUT_DATABASE)
	cp $(LAYOUT_GDS) $@

# The abstract blocks every layer of the block over the whole die. Each pin is
# then cleared by its layer's spacing, since a chip's router could not reach it
# otherwise.
$(VIEW).lef: $(LAYOUT_DATABASE) scripts/abstract.tcl scripts/pin_clearance.py
	mkdir -p $(VIEWS) $(VIEW_WORK)
	VIEW_LAYOUT=$(LAYOUT_DATABASE) VIEW_LEF=$(VIEW_WORK)/abstract.lef $(OPENROAD_RUN) scripts/abstract.tcl
	python3 scripts/pin_clearance.py --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(VIEW_WORK)/abstract.lef $@
	test -s $@

$(VIEW).v: $(LAYOUT_NETLIST)
	mkdir -p $(VIEWS)
	cp $< $@

# The kit's extraction rules hold one corner, so each corner's parasitics are the
# flow's extraction of the final layout under that corner's name.
$(VIEW)_%.spef: $(LAYOUT_SPEF)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEW)_%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEW).pins: $(LAYOUT_DATABASE) scripts/pin_order.tcl
	mkdir -p $(VIEWS)
	PINS_LAYOUT=$(LAYOUT_DATABASE) PINS_FILE=$@ $(OPENROAD_RUN) scripts/pin_order.tcl

# Ports, pin order, layers and places must equal release 1.0's, kept as written
# by the same script from its layout. The check must fail on a copy with two
# pins swapped.
PIN_REFERENCE := flow/release_1_0.pins
pin_rows = grep -v '^\#' $(1)
.PHONY: check-pins check-pins-faults
check-pins: $(VIEW).pins
	diff <($(call pin_rows,$(PIN_REFERENCE))) <($(call pin_rows,$(VIEW).pins))
	@echo "pass  pin order: $$($(call pin_rows,$(VIEW).pins) | tail -n +2 | wc -l) pins as in release 1.0"

check-pins-faults: $(VIEW).pins
	mkdir -p $(VIEW_WORK)/faults
	sed -e 's/^in_valid\t/swapped\t/' -e 's/^out_valid\t/in_valid\t/' -e 's/^swapped\t/out_valid\t/' \
	  $(VIEW).pins > $(VIEW_WORK)/faults/swapped.pins
	! diff <($(call pin_rows,$(PIN_REFERENCE))) <($(call pin_rows,$(VIEW_WORK)/faults/swapped.pins))

# Timing models come from the function mode without its input drivers, since
# the model would count the driver into every arc, and one corner a session.
# The bounds on the reset tree name cells inside the block, which its model
# does not have, so commands that name cells are left out too.
$(VIEW_WORK)/func_model.sdc: constraints/func.sdc
	mkdir -p $(VIEW_WORK)
	grep -q set_driving_cell $<
	grep -q get_cells $<
	python3 -c 'import sys; commands = open(sys.argv[1]).read().replace("\\\n", " ").splitlines(); \
	  sys.stdout.write("".join(line + "\n" for line in commands \
	  if not line.lstrip().startswith("set_driving_cell") and "get_cells" not in line))' $< > $@
	! grep -q set_driving_cell $@
	! grep -q get_cells $@

$(VIEW)_$(SLOW_CORNER).lib: VIEW_LIBRARIES = $(SLOW_LIB_FILES)
$(VIEW)_$(FAST_CORNER).lib: VIEW_LIBRARIES = $(FAST_LIB_FILES)
$(VIEW)_%.lib: $(LAYOUT_DATABASE) $(VIEW)_%.spef $(VIEW_WORK)/func_model.sdc scripts/timing_view.tcl | $(SRAM_LIBS)
	mkdir -p $(VIEWS)
	VIEW_LIBRARIES="$(VIEW_LIBRARIES)" VIEW_LAYOUT=$(LAYOUT_DATABASE) VIEW_SPEF=$(VIEW)_$*.spef \
	VIEW_SDC=$(VIEW_WORK)/func_model.sdc VIEW_NAME=$(DESIGN_NAME)_$* VIEW_LIBERTY=$@ \
	$(OPENROAD_RUN) scripts/timing_view.tcl 2>&1 | tee $(VIEW_WORK)/$*.log
	grep -q 'cell *( *"\?$(DESIGN_NAME)"\? *)' $@

# the views against the routed layout, and each timing model against flat timing
# at its corner under the same constraints; the tolerances are those of the
# integration notes
.PHONY: check-views check-views-faults
VIEW_CHECK := $(VIEW_WORK)/check
VIEW_FAULTS := $(VIEW_WORK)/faults
VIEW_CHECK_RUN = VIEW_NETLIST=$(VIEW).v VIEW_SDC=$(VIEW_WORK)/func_model.sdc VIEW_REPORTS=$(VIEW_REPORTS) \
	VIEW_OPTIMISM=0.002 VIEW_PESSIMISM=0.020 $(OPENROAD_RUN) scripts/check_views.tcl
view_layout_check = VIEW_CHECK_PART=layout VIEW_LEF=$(1) VIEW_LAYOUT=$(LAYOUT_DATABASE) VIEW_PINS=$(VIEW).pins \
	VIEW_PLACE_TOLERANCE=0.005 VIEW_SUPPLIES="VDD VSS" VIEW_SUPPLY_LAYER=TopMetal1 \
	VIEW_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef VIEW_TOP_LAYER=$(MAX_ROUTING_LAYER) $(VIEW_CHECK_RUN)
view_flat_check = VIEW_CHECK_PART=flat VIEW_CORNER=$(1) VIEW_LIBRARIES="$(2)" VIEW_SPEF=$(3) VIEW_LAYOUT=$(LAYOUT_DATABASE) \
	VIEW_LIBERTY=$(4) VIEW_FIGURES=$(VIEW_REPORTS)/flat_$(1).tsv $(VIEW_CHECK_RUN)
view_model_check = VIEW_CHECK_PART=model VIEW_CORNER=$(1) VIEW_LIBRARIES="$(2)" VIEW_LIBERTY=$(3) VIEW_LEF=$(VIEW).lef \
	VIEW_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef VIEW_FIGURES=$(VIEW_REPORTS)/flat_$(1).tsv $(VIEW_CHECK_RUN)
check-views: VIEW_REPORTS = $(VIEW_CHECK)
check-views: $(VIEW_FILES) $(LAYOUT_DATABASE) $(VIEW_WORK)/func_model.sdc | $(SRAM_LIBS)
	rm -rf $(VIEW_CHECK)
	mkdir -p $(VIEW_CHECK)
	status=0; \
	$(call view_layout_check,$(VIEW).lef) 2>&1 | tee $(VIEW_CHECK)/layout.log || status=1; \
	$(call view_flat_check,$(SLOW_CORNER),$(SLOW_LIB_FILES),$(VIEW)_$(SLOW_CORNER).spef,$(VIEW)_$(SLOW_CORNER).lib) 2>&1 | tee $(VIEW_CHECK)/flat_$(SLOW_CORNER).log || status=1; \
	$(call view_model_check,$(SLOW_CORNER),$(SLOW_LIB_FILES),$(VIEW)_$(SLOW_CORNER).lib) 2>&1 | tee $(VIEW_CHECK)/model_$(SLOW_CORNER).log || status=1; \
	$(call view_flat_check,$(FAST_CORNER),$(FAST_LIB_FILES),$(VIEW)_$(FAST_CORNER).spef,$(VIEW)_$(FAST_CORNER).lib) 2>&1 | tee $(VIEW_CHECK)/flat_$(FAST_CORNER).log || status=1; \
	$(call view_model_check,$(FAST_CORNER),$(FAST_LIB_FILES),$(VIEW)_$(FAST_CORNER).lib) 2>&1 | tee $(VIEW_CHECK)/model_$(FAST_CORNER).log || status=1; \
	exit $$status

# the same checks must fail on an abstract with in_valid moved to the east edge
# and out_valid onto Metal4, on one with Metal3 blocked over its pins and the
# largest TopMetal1 obstruction left out, on a slow model whose setup of in_valid
# is 0.2 ns longer, on one without the transition limit of out_ready, and on a
# corner without its parasitics
check-views-faults: VIEW_REPORTS = $(VIEW_FAULTS)
check-views-faults: $(VIEW_FILES) $(LAYOUT_DATABASE) $(VIEW_WORK)/func_model.sdc | $(SRAM_LIBS)
	rm -rf $(VIEW_FAULTS)
	mkdir -p $(VIEW_FAULTS)
	python3 scripts/spoil_views.py --abstract $(VIEW).lef $(VIEW_FAULTS)/spoiled.lef --east in_valid --layer out_valid Metal4 \
	  --model $(VIEW)_$(SLOW_CORNER).lib $(VIEW_FAULTS)/spoiled.lib --setup in_valid rise 0.2
	! $(call view_layout_check,$(VIEW_FAULTS)/spoiled.lef) 2>&1 | tee $(VIEW_FAULTS)/layout.log
	grep -q '^FAIL  abstract pin places: 2 of [0-9]* .*in_valid east Metal3 .*(layout west Metal3 .*out_valid east Metal4 .*(layout east Metal3' $(VIEW_FAULTS)/layout.log
	python3 scripts/spoil_views.py --obstructions $(VIEW).lef $(VIEW_FAULTS)/obstructions.lef --cover Metal3 --open TopMetal1
	! $(call view_layout_check,$(VIEW_FAULTS)/obstructions.lef) 2>&1 | tee $(VIEW_FAULTS)/obstructions.log
	grep -q '^FAIL  abstract pin clearance: Metal3 \([0-9]*\) pin shapes, 1 obstructions, \1 nearer than [0-9.]* um; TopMetal1 [0-9]* pin shapes, [0-9]* obstructions, 0 nearer ' $(VIEW_FAULTS)/obstructions.log
	grep -q '^FAIL  abstract obstruction cover: .*; [0-9.]* um2 open beyond the pin clearances {TopMetal1 ' $(VIEW_FAULTS)/obstructions.log
	test "$$(grep -c '^FAIL' $(VIEW_FAULTS)/obstructions.log)" = 2
	$(call view_flat_check,$(SLOW_CORNER),$(SLOW_LIB_FILES),$(VIEW)_$(SLOW_CORNER).spef,$(VIEW)_$(SLOW_CORNER).lib) > $(VIEW_FAULTS)/flat_$(SLOW_CORNER).log 2>&1 \
	  || { tail -n 20 $(VIEW_FAULTS)/flat_$(SLOW_CORNER).log; exit 1; }
	! $(call view_model_check,$(SLOW_CORNER),$(SLOW_LIB_FILES),$(VIEW_FAULTS)/spoiled.lib) 2>&1 \
	  | tee $(VIEW_FAULTS)/model_$(SLOW_CORNER).log
	grep -q '^FAIL  setup at $(SLOW_CORNER): .* 1 differ {in_valid rise model [-0-9.]* flat [-0-9.]*}$$' $(VIEW_FAULTS)/model_$(SLOW_CORNER).log
	grep -q '^FAIL  setup_as_modelled at $(SLOW_CORNER): .* 1 differ {in_valid rise model [-0-9.]* flat [-0-9.]*}$$' $(VIEW_FAULTS)/model_$(SLOW_CORNER).log
	test "$$(grep -c '^FAIL' $(VIEW_FAULTS)/model_$(SLOW_CORNER).log)" = 2
	python3 scripts/spoil_views.py --limits $(VIEW)_$(SLOW_CORNER).lib $(VIEW_FAULTS)/unlimited.lib --unlimited out_ready
	! $(call view_flat_check,$(SLOW_CORNER),$(SLOW_LIB_FILES),$(VIEW)_$(SLOW_CORNER).spef,$(VIEW_FAULTS)/unlimited.lib) 2>&1 \
	  | tee $(VIEW_FAULTS)/unlimited.log
	grep -q '^FAIL  model slews at $(SLOW_CORNER): .* 1 without out_ready$$' $(VIEW_FAULTS)/unlimited.log
	! $(call view_flat_check,$(FAST_CORNER),$(FAST_LIB_FILES),$(VIEW_FAULTS)/absent.spef,$(VIEW)_$(FAST_CORNER).lib) 2>&1 \
	  | tee $(VIEW_FAULTS)/flat_$(FAST_CORNER).log
	grep -q '^FAIL  files at $(FAST_CORNER): .*absent.spef is missing' $(VIEW_FAULTS)/flat_$(FAST_CORNER).log

# each array cell's accumulate loop at the slow corner in function mode, with
# parasitics extracted from the routed layout, which is only read here; RUN and
# RUN_COMMIT name the run and commit that made the layout, and the record is kept
# as runs/loops.rst
LOOP_WORK := $(CHECK_FOLDER)/loops
LOOP_PATHS = LOOP_LAYOUT=$(LAYOUT_DATABASE) RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	LOOP_VOLTAGE=1.08 LOOP_TEMPERATURE=125 ARRAY_ROWS=12 LOOP_LISTED=20 \
	LOOP_RUN="$(RUN)" LOOP_COMMIT="$(RUN_COMMIT)" $(OPENROAD_RUN) scripts/loop_paths.tcl
loops: $(LAYOUT_DATABASE) | $(SRAM_LIBS)
	test -n "$(RUN)" -a -n "$(RUN_COMMIT)" || { echo "name the layout's run and commit: make loops RUN=r07 RUN_COMMIT=b6c33c2"; exit 1; }
	git rev-parse --quiet --verify "$(RUN_COMMIT)^{commit}" > /dev/null
	mkdir -p $(LOOP_WORK)
	LOOP_SDC=constraints/func.sdc LOOP_COLUMNS=$(COLUMNS) LOOP_WORK=$(LOOP_WORK) LOOP_REPORT=$(LOOP_WORK)/loops.rst \
	$(LOOP_PATHS) 2>&1 | tee $(LOOP_WORK)/loops.log
	grep -q '^loops: ' $(LOOP_WORK)/loops.log
	cp $(LOOP_WORK)/loops.rst $(LOOP_RECORD)

# the same report must fail on constraints with a false path to one accumulator
# bit and a multicycle path from one cell's weights, and for a twelfth column
LOOP_FAULT_COLUMNS = $(shell expr $(COLUMNS) + 1)
check-loops-faults: RUN = faults
check-loops-faults: RUN_COMMIT = HEAD
check-loops-faults: $(LAYOUT_DATABASE) | $(SRAM_LIBS)
	mkdir -p $(LOOP_WORK)/faults
	cp constraints/func.sdc $(LOOP_WORK)/faults/spoiled.sdc
	echo 'set_false_path -to [get_pins -hierarchical {u_array.columns\[3\].cells\[4\].u_cell.acc\[5\]*/D}]' \
	  >> $(LOOP_WORK)/faults/spoiled.sdc
	echo 'set_multicycle_path 2 -setup -from [get_cells -hierarchical {u_array.columns\[7\].cells\[2\].u_cell.weight_reg*}]' \
	  >> $(LOOP_WORK)/faults/spoiled.sdc
	! LOOP_SDC=$(LOOP_WORK)/faults/spoiled.sdc LOOP_COLUMNS=$(LOOP_FAULT_COLUMNS) LOOP_WORK=$(LOOP_WORK)/faults \
	  LOOP_REPORT=$(LOOP_WORK)/faults/loops.rst $(LOOP_PATHS) 2>&1 | tee $(LOOP_WORK)/faults/loops.log
	grep -m 1 '^FAIL  exception: set_false_path -to .*columns\[3\]\.cells\[4\]\.u_cell\.acc\[5\]' $(LOOP_WORK)/faults/loops.log
	grep -m 1 '^FAIL  exception: set_multicycle_path .*columns\[7\]\.cells\[2\]\.u_cell\.weight_reg' $(LOOP_WORK)/faults/loops.log
	grep -m 1 '^FAIL  column 3 row 4: act_reg reaches 23 of 24 accumulator bits' $(LOOP_WORK)/faults/loops.log
	grep -m 1 "^FAIL  column 7 row 2: weight_reg to .* is checked after $$(awk '/create_clock/ { for (i = 1; i < NF; i++) if ($$i == "-period") printf "%.3f", 2 * $$(i + 1) }' constraints/func.sdc) ns, not one period" $(LOOP_WORK)/faults/loops.log
	grep -m 1 '^FAIL  column $(COLUMNS) row 0: 0 accumulator bits, not 24' $(LOOP_WORK)/faults/loops.log
	grep -m 1 '^FAIL  cells: [0-9]* in the layout and [0-9]* timed, expected 12 x $(LOOP_FAULT_COLUMNS)' $(LOOP_WORK)/faults/loops.log

# each event's latency in every testbench run, kept as runs/latency.rst
PDK_ROOT ?= /opt/pdk
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(SRAM).v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
REPORTS := $(CHECK_FOLDER)/reports
LATENCY_CYCLES := 4608
latency:
	python3 scripts/latency.py --design design.json --models $(KIT_MODELS) --build $(CHECK_FOLDER)/latency \
	  --table $(REPORTS)/latency.tsv --figures $(REPORTS)/bench_figures.tsv --latency $(LATENCY_CYCLES) \
	  --record $(LATENCY_RECORD)

# the routed layout and its timing in every mode, against the pending list
ROUTED_CHECK := $(CHECK_FOLDER)/routed-check
ROUTED_LAYOUT_CHECK = ROUTED_LEFS="$(LEFS)" ROUTED_REPORTS=$(ROUTED_CHECK) ROUTED_SUPPLIES="VDD VSS" \
	ROUTED_DRC=$(FLOW_REPORTS)/5_route_drc.rpt FLOW_LOGS=$(FLOW_LOGS) \
	$(OPENROAD_RUN) scripts/routed_layout.tcl
ROUTED_PENDING = signoff/pending
ROUTED_TIMING_CHECK = ROUTED_LAYOUT=$(LAYOUT_DATABASE) ROUTED_SPEF=$(LAYOUT_SPEF) PENDING=$(ROUTED_PENDING) \
	SIGNOFF_NAME=$(DESIGN_NAME) ROUTED_ASYNCHRONOUS_INPUTS=rst_n $(OPENROAD_RUN) scripts/routed_timing.tcl
check-routed: $(LAYOUT_GDS) | $(SRAM_LIBS)
	mkdir -p $(ROUTED_CHECK)
	status=0; \
	ROUTED_LAYOUT=$(LAYOUT_DATABASE) $(ROUTED_LAYOUT_CHECK) 2>&1 | tee $(ROUTED_CHECK)/layout.log || status=1; \
	for mode in $(MODES); do \
	  ROUTED_MODE=$$mode ROUTED_SDC=constraints/$$mode.sdc $(ROUTED_TIMING_CHECK) 2>&1 \
	    | tee $(ROUTED_CHECK)/$$mode.log || status=1; \
	done; \
	exit $$status

# the same checks must fail on a copy with a memory moved past the die and a net
# without wires, on flow logs where placement dropped an exception that no
# stage wrote back, on constraints with a misspelled port, and on a clock
# 0.55 ns faster than the period with no pending list
check-routed-faults: ROUTED_CHECK = $(CHECK_FOLDER)/routed-check/faults
check-routed-faults: ROUTED_PENDING = $(ROUTED_CHECK)/absent-pending
check-routed-faults: $(LAYOUT_GDS) | $(SRAM_LIBS)
	mkdir -p $(ROUTED_CHECK)
	SPOIL_LAYOUT=$(LAYOUT_DATABASE) SPOIL_PORT=out_valid SPOIL_MACRO=u_act_bank0.u_macro \
	SPOIL_DEF=$(ROUTED_CHECK)/spoiled.def $(OPENROAD_RUN) scripts/spoil_layout.tcl
	! ROUTED_LAYOUT=$(ROUTED_CHECK)/spoiled.def $(ROUTED_LAYOUT_CHECK) 2>&1 | tee $(ROUTED_CHECK)/spoiled.log
	grep -q '^FAIL  macro placement: .*u_act_bank0.u_macro outside the die' $(ROUTED_CHECK)/spoiled.log
	grep -q '^FAIL  routed nets: .* 1 without wires' $(ROUTED_CHECK)/spoiled.log
	rm -rf $(ROUTED_CHECK)/logs
	cp -r $(FLOW_LOGS) $(ROUTED_CHECK)/logs
	echo '[WARNING STA-3294] set_max_delay -to {spoiled/RESET_B} is dropped: pin spoiled/RESET_B is gone, and -to names nothing else.' \
	  >> $(ROUTED_CHECK)/logs/3_3_place_gp.log
	! ROUTED_LAYOUT=$(LAYOUT_DATABASE) $(subst FLOW_LOGS=$(FLOW_LOGS),FLOW_LOGS=$(ROUTED_CHECK)/logs,$(ROUTED_LAYOUT_CHECK)) 2>&1 | tee $(ROUTED_CHECK)/dropped.log
	grep -q '^FAIL  flow constraints: .*3_3_place_gp.log: .WARNING STA-3294. set_max_delay -to .spoiled' $(ROUTED_CHECK)/dropped.log
	sed 's/\bin_valid\b/in_vaild/' constraints/func.sdc > $(ROUTED_CHECK)/misspelled.sdc
	! cmp -s constraints/func.sdc $(ROUTED_CHECK)/misspelled.sdc
	! ROUTED_MODE=func ROUTED_SDC=$(ROUTED_CHECK)/misspelled.sdc $(ROUTED_TIMING_CHECK) 2>&1 \
	  | tee $(ROUTED_CHECK)/misspelled.log
	grep -q "^FAIL  constraints of func: .*in_vaild' not found" $(ROUTED_CHECK)/misspelled.log
	grep -q '^FAIL  port delays in func: 1 ports without a delay in_valid' $(ROUTED_CHECK)/misspelled.log
	sed 's/-period 5.88 /-period 5.33 /' constraints/func.sdc > $(ROUTED_CHECK)/faster.sdc
	! cmp -s constraints/func.sdc $(ROUTED_CHECK)/faster.sdc
	rm -f $(ROUTED_PENDING)
	! ROUTED_MODE=func ROUTED_SDC=$(ROUTED_CHECK)/faster.sdc $(ROUTED_TIMING_CHECK) 2>&1 | tee $(ROUTED_CHECK)/faster.log
	grep -q '^FAIL  slack setup/func/$(SLOW_CORNER): -[0-9.]* ns, not listed' $(ROUTED_CHECK)/faster.log
	rm $(ROUTED_CHECK)/spoiled.def

# The spare field: each set's cells and place on the floorplan database, then
# on a routed database every spare's connections, master and place. The plan
# keeps every register within about 300 um of a set, measured here from centre
# to centre, and the limit reads "about" as 320 um.
SPARES := $(CHECK_FOLDER)/spares
SPARE_LAYOUT ?= $(LAYOUT_DATABASE)
SPARE_FLOORPLAN ?= $(dir $(SPARE_LAYOUT))2_floorplan.odb
SPARE_REACH_LIMIT := 320
SPARE_REPORT = SPARE_TABLE=flow/spares.tcl SPARE_LIBERTY=$(firstword $(SLOW_LIB_FILES)) \
	SPARE_RESET_CELL='u_reset_sync?u_bypass' SPARE_RESET_PIN=X SPARE_REACH_LIMIT=$(SPARE_REACH_LIMIT) \
	$(OPENROAD_RUN) scripts/spare_report.tcl
spare_report = status=0; rm -f $(1)/places.tsv $(1)/floorplan_cells.tsv; \
	SPARE_PART=floorplan SPARE_LAYOUT=$(SPARE_FLOORPLAN) SPARE_REPORTS=$(1) $(SPARE_REPORT) 2>&1 \
	  | tee $(1)/report.txt || status=1; \
	SPARE_PART=routed SPARE_LAYOUT=$(2) SPARE_REPORTS=$(1) $(SPARE_REPORT) 2>&1 \
	  | tee -a $(1)/report.txt || status=1; \
	exit $$status
.PHONY: spares check-spares-faults
spares:
	mkdir -p $(SPARES)
	$(call spare_report,$(SPARES),$(SPARE_LAYOUT))

# the same report must fail on a copy of the routed database without one spare
# gate and with one spare flop's clock pin open, and on those lines alone
SPARE_FAULTS := $(SPARES)/faults
SPARE_FAULT_SET := spare_c4_r3
SPARE_FAULT_KIND := nand2
SPARE_FAULT_GATE := $(SPARE_FAULT_SET)_$(SPARE_FAULT_KIND)_1
SPARE_FAULT_FLOP := spare_c5_r2_flop_2
check-spares-faults:
	rm -rf $(SPARE_FAULTS)
	mkdir -p $(SPARE_FAULTS)
	SPOIL_LAYOUT=$(SPARE_LAYOUT) SPOIL_REMOVE=$(SPARE_FAULT_GATE) SPOIL_OPEN=$(SPARE_FAULT_FLOP)/CLK \
	  SPOIL_OUTPUT=$(SPARE_FAULTS)/spoiled.odb $(OPENROAD_RUN) scripts/spoil_spares.tcl
	! ( $(call spare_report,$(SPARE_FAULTS),$(SPARE_FAULTS)/spoiled.odb) )
	grep -q '^spares on the floorplan database: [0-9]* passed, 0 failed$$' $(SPARE_FAULTS)/report.txt
	grep -q '^FAIL  spare kinds: .* 1 of [0-9]* kinds short ($(SPARE_FAULT_KIND) [0-9]* of [0-9]*)' $(SPARE_FAULTS)/report.txt
	grep -q '^FAIL  spare sets: .* cells ($(SPARE_FAULT_SET) without $(SPARE_FAULT_KIND)_1)$$' $(SPARE_FAULTS)/report.txt
	grep -q '^FAIL  flop clocks: .* of their set ($(SPARE_FAULT_FLOP) open)$$' $(SPARE_FAULTS)/report.txt
	grep -q '^FAIL  masters and places: .* 1 missing ($(SPARE_FAULT_GATE)),' $(SPARE_FAULTS)/report.txt
	test "$$(grep -c '^FAIL' $(SPARE_FAULTS)/report.txt)" = 4
	rm $(SPARE_FAULTS)/spoiled.odb

# the registers' clock arrivals by branch and the memories' advance, at both
# corners; the plan holds the registers within 150 ps
ARRIVALS := $(CHECK_FOLDER)/arrivals
ARRIVAL_SPREAD_LIMIT := 0.150
ARRIVAL_ADVANCE_LIMIT := 0.7
ARRIVAL_LEAD_LEAST := 0.40
ARRIVAL_SDC := constraints/func.sdc
CLOCK_ARRIVALS = ARRIVAL_SPREAD_LIMIT=$(ARRIVAL_SPREAD_LIMIT) ARRIVAL_ADVANCE_LIMIT=$(ARRIVAL_ADVANCE_LIMIT) \
	ARRIVAL_LEAD_LEAST=$(ARRIVAL_LEAD_LEAST) ARRIVAL_LEAD_CORNER=$(SLOW_CORNER) ARRIVAL_DERATES="$(MEMORY_CLOCK_DERATES)" \
	ARRIVAL_GATE_CELL=sg13g2_slgcp_1 RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules ARRIVAL_SDC=$(ARRIVAL_SDC) \
	$(OPENROAD_RUN) scripts/clock_arrivals.tcl
clock-arrivals: | $(SRAM_LIBS)
	test -f $(LAYOUT_DATABASE)
	mkdir -p $(ARRIVALS)
	status=0; \
	ARRIVAL_CORNER=$(SLOW_CORNER) ARRIVAL_LIBRARIES="$(SLOW_LIB_FILES)" ARRIVAL_LAYOUT=$(LAYOUT_DATABASE) ARRIVAL_WORK=$(ARRIVALS) \
	  PENDING=signoff/pending $(CLOCK_ARRIVALS) 2>&1 | tee $(ARRIVALS)/$(SLOW_CORNER).log || status=1; \
	ARRIVAL_CORNER=$(FAST_CORNER) ARRIVAL_LIBRARIES="$(FAST_LIB_FILES)" ARRIVAL_LAYOUT=$(LAYOUT_DATABASE) ARRIVAL_WORK=$(ARRIVALS) \
	  PENDING=signoff/pending $(CLOCK_ARRIVALS) 2>&1 | tee $(ARRIVALS)/$(FAST_CORNER).log || status=1; \
	exit $$status

# the same must fail with 0.5 ns more on one register's clock wire and no open
# rows; the delay is annotated in a copy of the constraints, since extraction
# refuses a layout whose clock wires no longer match their nets
# the same report on the clock tree before routing, with estimated wires
clock-arrivals-cts: | $(SRAM_LIBS)
	test -f $(RESULTS)/4_cts.odb
	mkdir -p $(ARRIVALS)/4_cts
	status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then name=$(SLOW_CORNER); libraries="$(SLOW_LIB_FILES)"; \
	  else name=$(FAST_CORNER); libraries="$(FAST_LIB_FILES)"; fi; \
	  ARRIVAL_ESTIMATE=1 ARRIVAL_CORNER=$$name ARRIVAL_LIBRARIES="$$libraries" ARRIVAL_LAYOUT=$(RESULTS)/4_cts.odb \
	    ARRIVAL_WORK=$(ARRIVALS)/4_cts PENDING=signoff/pending $(CLOCK_ARRIVALS) 2>&1 \
	    | tee $(ARRIVALS)/4_cts/$$name.log || status=1; \
	done; \
	exit $$status

# the clock network walked level by level from the clock port, with the mean
# register insertion split by level; LEVELS_LAYOUT and LEVELS can name another
# run's database and report folder
LEVELS_STAGE ?= 4_cts
LEVELS_LAYOUT ?= $(RESULTS)/$(LEVELS_STAGE).odb
LEVELS ?= $(CHECK_FOLDER)/levels/$(LEVELS_STAGE)
LEVELS_SDC ?= constraints/func.sdc
CLOCK_LEVELS = LEVELS_CLOCK_PORT=clk LEVELS_GATE_CELL=sg13g2_slgcp_1 RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	$(if $(filter 5_% 6_%,$(LEVELS_STAGE)),,LEVELS_ESTIMATE=1) $(OPENROAD_RUN) scripts/clock_levels.tcl
clock-levels: | $(SRAM_LIBS)
	test -f $(LEVELS_LAYOUT)
	mkdir -p $(LEVELS)
	status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then name=$(SLOW_CORNER); libraries="$(SLOW_LIB_FILES)"; \
	  else name=$(FAST_CORNER); libraries="$(FAST_LIB_FILES)"; fi; \
	  LEVELS_CORNER=$$name LEVELS_LIBRARIES="$$libraries" LEVELS_LAYOUT=$(LEVELS_LAYOUT) LEVELS_WORK=$(LEVELS) \
	    LEVELS_SDC=$(LEVELS_SDC) $(CLOCK_LEVELS) 2>&1 | tee $(LEVELS)/$$name.log || status=1; \
	done; \
	exit $$status

# the walk must fail where one leaf buffer passes no clock
check-levels-faults: LEVELS = $(CHECK_FOLDER)/levels/faults
check-levels-faults: | $(SRAM_LIBS)
	test -f $(LEVELS_LAYOUT)
	mkdir -p $(LEVELS)
	cp constraints/func.sdc $(LEVELS)/spoiled.sdc
	echo 'set_disable_timing [lindex [get_cells clkbuf_leaf_*] 0]' >> $(LEVELS)/spoiled.sdc
	! LEVELS_CORNER=$(SLOW_CORNER) LEVELS_LIBRARIES="$(SLOW_LIB_FILES)" LEVELS_LAYOUT=$(LEVELS_LAYOUT) LEVELS_WORK=$(LEVELS) \
	  LEVELS_SDC=$(LEVELS)/spoiled.sdc $(CLOCK_LEVELS) 2>&1 | tee $(LEVELS)/spoiled.log
	grep -q '^FAIL  clock walk: .* [1-9][0-9]* pins without an arrival' $(LEVELS)/spoiled.log

ARRIVAL_SPOILED_REGISTER := u_input.payload_kept$$_DFFE_PN0P_
check-arrivals-faults: ARRIVAL_SDC = $(ARRIVALS)/faults/spoiled.sdc
check-arrivals-faults: | $(SRAM_LIBS)
	test -f $(LAYOUT_DATABASE)
	mkdir -p $(ARRIVALS)/faults
	cp constraints/func.sdc $(ARRIVAL_SDC)
	echo 'set spoiled [get_pins {$(ARRIVAL_SPOILED_REGISTER)/CLK}]' >> $(ARRIVAL_SDC)
	echo 'set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $$spoiled] -filter direction==output] -to $$spoiled 0.5' \
	  >> $(ARRIVAL_SDC)
	! ARRIVAL_CORNER=$(SLOW_CORNER) ARRIVAL_LIBRARIES="$(SLOW_LIB_FILES)" ARRIVAL_LAYOUT=$(LAYOUT_DATABASE) \
	  ARRIVAL_WORK=$(ARRIVALS)/faults PENDING=$(ARRIVALS)/faults/absent-pending $(CLOCK_ARRIVALS) 2>&1 \
	  | tee $(ARRIVALS)/faults/spoiled.log
	grep -q '^FAIL  register clock spread: .* not listed' $(ARRIVALS)/faults/spoiled.log

# overflow of the last global-route pass before detailed routing, which must be
# zero or listed. The router writes no congestion report when no edge is over,
# so a missing report is judged by the stage's log.
ROUTE_CONGESTION := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/congestion_post_recover_power.rpt
ROUTE_LOG := $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/5_1_grt.log
ROUTER_MESSAGES := tools/router_messages.tsv
# one overflow message of the router, which the fault case puts into a clean log
ROUTER_OVERFLOW_LINE := tools/router_overflow.log
ROUTE_OVERFLOW = python3 scripts/route_overflow.py --messages $(ROUTER_MESSAGES)
NO_REPORT := $(ARRIVALS)/faults/no-report
route-overflow:
	$(ROUTE_OVERFLOW) --report $(ROUTE_CONGESTION) --log $(ROUTE_LOG) --pending signoff/pending

# the same must fail on a report with one more edge over, written first so that
# it is among the edges that the message names, and no open rows, and
# on a missing report beside the real log or with no log. It must pass with no
# open rows where the log is cut after that pass, as a pass with no edge over
# leaves it
check-overflow-faults:
	mkdir -p $(ARRIVALS)/faults $(NO_REPORT)
	printf 'violation type: Vertical congestion\n\tsrcs: net:spoiled\n\tcomment: capacity:16 usage:18 congestion:2\n\tbbox = (7.2000, 7.2000) - (14.4000, 14.4000) on Layer -\n' \
	  > $(ARRIVALS)/faults/congestion.rpt
	if [ -f $(ROUTE_CONGESTION) ]; then cat $(ROUTE_CONGESTION) >> $(ARRIVALS)/faults/congestion.rpt; fi
	! $(ROUTE_OVERFLOW) --report $(ARRIVALS)/faults/congestion.rpt --log $(ROUTE_LOG) --pending $(ARRIVALS)/faults/absent-pending \
	  | tee $(ARRIVALS)/faults/overflow.log
	grep -q '^FAIL  global-route overflow: [0-9]* tracks .*V (7, 7).* not listed$$' $(ARRIVALS)/faults/overflow.log
	rm -f $(NO_REPORT)/$(notdir $(ROUTE_CONGESTION)) $(NO_REPORT)/absent.log
	head -n $$(grep -n -m 1 -F '$(notdir $(ROUTE_CONGESTION))' $(ROUTE_LOG) | cut -d: -f1) $(ROUTE_LOG) > $(NO_REPORT)/over.log
	cat $(ROUTER_OVERFLOW_LINE) >> $(NO_REPORT)/over.log
	grep '^Elapsed time: ' $(ROUTE_LOG) >> $(NO_REPORT)/over.log
	! $(ROUTE_OVERFLOW) --report $(NO_REPORT)/$(notdir $(ROUTE_CONGESTION)) --log $(NO_REPORT)/over.log --pending signoff/pending \
	  | tee $(NO_REPORT)/overflow-in-log.out
	grep -q '^FAIL  global-route overflow: no congestion report, while .* gives [1-9][0-9]* tracks' $(NO_REPORT)/overflow-in-log.out
	! $(ROUTE_OVERFLOW) --report $(NO_REPORT)/$(notdir $(ROUTE_CONGESTION)) --log $(NO_REPORT)/absent.log \
	  --pending signoff/pending | tee $(NO_REPORT)/no-log.out
	grep -q '^FAIL  global-route overflow: no congestion report .*, and no log' $(NO_REPORT)/no-log.out
	head -n $$(grep -n -m 1 -F '$(notdir $(ROUTE_CONGESTION))' $(ROUTE_LOG) | cut -d: -f1) $(ROUTE_LOG) > $(NO_REPORT)/clean.log
	grep '^Elapsed time: ' $(ROUTE_LOG) >> $(NO_REPORT)/clean.log
	$(ROUTE_OVERFLOW) --report $(NO_REPORT)/$(notdir $(ROUTE_CONGESTION)) --log $(NO_REPORT)/clean.log \
	  --pending $(ARRIVALS)/faults/absent-pending | tee $(NO_REPORT)/clean.out
	grep -q '^pass  global-route overflow: none' $(NO_REPORT)/clean.out

# targets that sign-off does not measure: outline, routing layers, latency and interval
UTILIZATION_MAX_START := 0.620
UTILIZATION_MIN_START := 0.610
ASPECT_TARGET := 1.4
ASPECT_TOLERANCE := 0.01
INTERVAL_AT_TEN_COLUMNS := 2048
targets: latency clock-arrivals route-overflow
	status=0; \
	TARGET_FLOORPLAN=$(RESULTS)/2_floorplan.odb PENDING=signoff/pending $(OUTLINE_LIMITS) \
	  $(OPENROAD_RUN) scripts/outline_targets.tcl || status=1; \
	TARGET_ROUTED=$(LAYOUT_DATABASE) TARGET_LOWEST_LAYER=Metal1 TARGET_TOP_LAYER=$(MAX_ROUTING_LAYER) \
	  $(OPENROAD_RUN) scripts/layer_targets.tcl || status=1; \
	python3 scripts/bench_targets.py --table $(REPORTS)/latency.tsv --figures $(REPORTS)/bench_figures.tsv \
	  --latency $(LATENCY_CYCLES) --columns $(COLUMNS) --interval-at-ten-columns $(INTERVAL_AT_TEN_COLUMNS) \
	  --limits signoff/$(DESIGN_NAME).limits.toml || status=1; \
	exit $$status

# The outline check on copies of the floorplan whose cells give 62.10% and
# 61.99% of the core: the first must fail, the second pass. It must also fail
# on a copy whose spare field is built again on a grid of 12 by 9 sets, which
# takes the start past 62.0%.
OUTLINE_LIMITS = UTILIZATION_MAX_START=$(UTILIZATION_MAX_START) UTILIZATION_MIN_START=$(UTILIZATION_MIN_START) \
	ASPECT_TARGET=$(ASPECT_TARGET) ASPECT_TOLERANCE=$(ASPECT_TOLERANCE)
OUTLINE_FAULTS := $(CHECK_FOLDER)/outline-faults
.PHONY: check-outline-faults
check-outline-faults: $(RESULTS)/3_place.odb.def
	rm -rf $(OUTLINE_FAULTS)
	mkdir -p $(OUTLINE_FAULTS)
	for figure in 0.6210 0.6199; do \
	  SPOIL_FLOORPLAN=$(RESULTS)/2_floorplan.odb SPOIL_UTILIZATION=$$figure SPOIL_OUTPUT=$(OUTLINE_FAULTS)/$$figure.odb \
	    $(OPENROAD_RUN) scripts/spoil_utilization.tcl || exit 1; \
	  TARGET_FLOORPLAN=$(OUTLINE_FAULTS)/$$figure.odb PENDING=$(OUTLINE_FAULTS)/absent-pending $(OUTLINE_LIMITS) \
	    $(OPENROAD_RUN) scripts/outline_targets.tcl > $(OUTLINE_FAULTS)/$$figure.out 2>&1; \
	  echo "exit $$?" >> $(OUTLINE_FAULTS)/$$figure.out; \
	done
	SPOIL_FLOORPLAN=$(RESULTS)/2_floorplan.odb SPOIL_SPARES_SCRIPT=flow/spares.tcl SPOIL_SPARE_COLUMNS=12 SPOIL_SPARE_ROWS=9 \
	  MACRO_HALO=$(MACRO_HALO) SPOIL_OUTPUT=$(OUTLINE_FAULTS)/spares.odb $(OPENROAD_RUN) scripts/spoil_spare_field.tcl
	TARGET_FLOORPLAN=$(OUTLINE_FAULTS)/spares.odb PENDING=$(OUTLINE_FAULTS)/absent-pending $(OUTLINE_LIMITS) \
	  $(OPENROAD_RUN) scripts/outline_targets.tcl > $(OUTLINE_FAULTS)/spares.out 2>&1; echo "exit $$?" >> $(OUTLINE_FAULTS)/spares.out
	cat $(OUTLINE_FAULTS)/0.6210.out $(OUTLINE_FAULTS)/0.6199.out $(OUTLINE_FAULTS)/spares.out
	grep -q '^FAIL  starting utilization: 62.10% .*, not listed$$' $(OUTLINE_FAULTS)/0.6210.out
	grep -qx 'exit 1' $(OUTLINE_FAULTS)/0.6210.out
	grep -q '^pass  starting utilization: 61.99% ' $(OUTLINE_FAULTS)/0.6199.out
	grep -qx 'exit 0' $(OUTLINE_FAULTS)/0.6199.out
	grep -q '^FAIL  starting utilization: 62\.[0-9]*% .*, not listed$$' $(OUTLINE_FAULTS)/spares.out
	grep -qx 'exit 1' $(OUTLINE_FAULTS)/spares.out

# the layout picture of the README, cells only
PICTURE := $(CHECK_FOLDER)/layout.png
.PHONY: picture
picture: $(PICTURE)
$(PICTURE): $(LAYOUT_GDS) scripts/layout_picture.tcl
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(LAYOUT_RESULTS)/6_final.def PICTURE_CELLS_ONLY=1 \
	PICTURE_RESOLUTION=1.0 PICTURE_PNG=$(CHECK_FOLDER)/layout_full.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/layout_picture.tcl
	convert $(CHECK_FOLDER)/layout_full.png -resize 640x -colors 64 $@

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(STAMPS)


# the endpoints that miss at a stage of the flow, by path class: setup and hold
# at both corners, with placement or clock-tree parasitics, or with the
# extraction that ENDPOINT_SPEF names
ENDPOINT_STAGE ?= 4_cts
ENDPOINT_SPEF ?=
ENDPOINT_SLACK_MAX ?= 0.0
ENDPOINTS := $(BUILD)/endpoints
BLOCK_PORTS := clk rst_n in_data in_valid in_ready out_data out_valid out_last out_ready scan_en scan_in scan_out
endpoint-classes: | $(SRAM_LIBS)
	mkdir -p $(ENDPOINTS)
	RESULTS=$(RESULTS) STAGE=$(ENDPOINT_STAGE) ENDPOINT_SDC=constraints/func.sdc $(if $(ENDPOINT_SPEF),SPEF=$(ENDPOINT_SPEF)) \
	ENDPOINT_TABLE=$(ENDPOINTS)/$(ENDPOINT_STAGE).tsv ENDPOINT_SLACK_MAX=$(ENDPOINT_SLACK_MAX) \
	$(OPENROAD_RUN) scripts/endpoint_slacks.tcl 2>&1 | tee $(ENDPOINTS)/$(ENDPOINT_STAGE).log
	python3 scripts/endpoint_classes.py --table $(ENDPOINTS)/$(ENDPOINT_STAGE).tsv --ports "$(BLOCK_PORTS)" --below $(ENDPOINT_SLACK_MAX) \
	  | tee $(ENDPOINTS)/$(ENDPOINT_STAGE).txt

include eco/metal.mk
include scripts/reset_cut.mk
