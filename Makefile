include tools/tools.mk
include tools/bench.mk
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

.PHONY: all synth floorplan place cts route flow check check-bench check-cases check-flow \
        check-early check-floorplan check-moved-macro clean FORCE

all: place check-floorplan

# stage stamps change only when the content of their inputs changes, so that a
# fresh checkout beside an older build redoes only the stages whose inputs differ
define content_stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@{ echo "$(3)"; cat $(2); } | sha1sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

$(eval $(call content_stamp,rtl,$(VERILOG_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc,COLUMNS=$(COLUMNS) TRANSPORT_STAGES=$(TRANSPORT_STAGES)))
$(eval $(call content_stamp,floorplan,flow/config.mk constraints/flow.sdc flow/tracks.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/macro_places.tcl flow/tapcell.tcl flow/pdn.tcl,))
$(eval $(call content_stamp,place,flow/scan_stitch.tcl,))
$(eval $(call content_stamp,cts,flow/cts.tcl,))
$(eval $(call content_stamp,route,flow/route_layers.tcl,))

# the memories' Liberty gives the output load limit as 6.4e-14, in farads where
# its unit is the picofarad, so no load meets it; the flow reads copies with the
# tables' own largest load, 0.064 pF
SRAM_LIBS := $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib \
             $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
$(SRAM_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(SRAM_VIEWS)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# synthesis at the slow corner, memories last
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/rtl | $(SRAM_LIBS)
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN_NAME) VERILOG_FILES="$(VERILOG_FILES)" SDC_FILE=constraints/func.sdc \
	SYNTH_PARAMETERS="COLUMNS=$(COLUMNS) TRANSPORT_STAGES=$(TRANSPORT_STAGES)" \
	SYNTH_RESET=rst_n SYNTH_RESULTS=$(SYNTH_DIR) SYNTH_EFFORT=high \
	SYNTH_LIBS="$(SLOW_LIB_FILES)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*" \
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
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route
	$(ORFS) do-route

# fill, final reports and the merged GDS
GDS := $(RESULTS)/6_final.gds
flow: $(GDS)
$(GDS): $(RESULTS)/5_route.odb
	$(ORFS) do-finish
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
	signoff run signoff/tanzanite.toml --early $(RESULTS)/3_place.odb.def --out $(BUILD)/signoff-early

# test cases are generated files: they must equal a fresh run of their generator
check-cases:
	python3 model/timing.py > /dev/null
	python3 model/check_network.py
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/make_cases.py --directory $(BUILD)/cases > $(BUILD)/cases-summary.txt
	diff -r tests/cases $(BUILD)/cases

# the bench, its coverage and its mutants on the RTL
check-bench:
	signoff run signoff/tanzanite.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff-bench

check-flow: check-floorplan check-moved-macro check-early

# the test command of the README, also run by continuous integration
check: check-cases check-bench check-flow

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(STAMPS)
