# Release 1.1: the hit count as a functional change on the routed release
# layout. The patch applies to a copy of the sources under build/, whose
# synthesis gives the logic to add; the release's own sources, scripts and
# layout stay as they are.

include tools/eco.mk

HITS := $(BUILD)/hits
HITS_PATCH := eco/hits.patch
HITS_SOURCES := rtl model tb tests design.json
HITS_SYNTH := $(HITS)/synth
HITS_NETLIST := $(HITS_SYNTH)/$(DESIGN_NAME).v
HITS_VARIANT := hits
HITS_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/$(HITS_VARIANT)
HITS_LOGS := $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(HITS_VARIANT)
HITS_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(HITS_VARIANT)
HITS_GDS := $(HITS_RESULTS)/6_final.gds
HITS_VERILOG = $(addprefix $(HITS)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: hits-sources hits-synth hits-flow hits-design hits-picture

# a run of the model writes byte-code caches into the sources, which the stamp
# leaves out so that they do not start the change again
$(eval $(call content_stamp,hits_sources,$(HITS_PATCH) $(shell find $(HITS_SOURCES) -type f -not -path '*/__pycache__/*' | sort),))

# the patched copy
hits-sources: $(HITS)/applied
$(HITS)/applied: $(STAMPS)/hits_sources
	rm -rf $(HITS)
	mkdir -p $(HITS)
	cp -r $(HITS_SOURCES) $(HITS)/
	patch -p1 --no-backup-if-mismatch --quiet -d $(HITS) < $(HITS_PATCH)
	! find $(HITS) -name '*.rej' | grep -q .
	touch $@

# the patched RTL, synthesized as the release was
hits-synth: $(HITS_NETLIST)
$(HITS_NETLIST): $(HITS)/applied $(STAMPS)/rtl | $(SRAM_LIBS)
	mkdir -p $(HITS_SYNTH)
	DESIGN_NAME=$(DESIGN_NAME) VERILOG_FILES="$(HITS_VERILOG)" SDC_FILE=constraints/func.sdc \
	SYNTH_PARAMETERS="COLUMNS=$(COLUMNS) TRANSPORT_STAGES=$(TRANSPORT_STAGES)" \
	SYNTH_RESET=rst_n SYNTH_RESULTS=$(HITS_SYNTH) SYNTH_EFFORT=high \
	SYNTH_LIBS="$(SLOW_LIB_FILES)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*" \
	$(SYNTH_CMD) 2>&1 | tee $(HITS_SYNTH)/synth.log
	test -s $@

# the logic to add, cut at nets of the release layout of the same function
HITS_WORK := $(HITS)/eco
$(HITS_WORK)/patch.tcl: $(HITS_NETLIST) $(GDS) scripts/eco_difference.py scripts/layout_nets.tcl | $(SRAM_LIBS)
	mkdir -p $(HITS_WORK)
	LAYOUT=$(ROUTED) NET_LIST=$(HITS_WORK)/layout_nets.txt $(OPENROAD_RUN) scripts/layout_nets.tcl
	python3 scripts/eco_difference.py --release $(RESULTS)/6_final.v --patched $(HITS_NETLIST) \
	  $(addprefix --liberty ,$(SLOW_LIB_FILES)) --layout-nets $(HITS_WORK)/layout_nets.txt \
	  --out $@.new --summary $(HITS_WORK)/difference.txt
	mv $@.new $@

# The patch on the release synthesis, the ECO's netlist before placement and
# repair, for the proofs and sign-off. The patch is found again beside it and
# must equal the one that the layout was built from.
HITS_REFERENCE := $(HITS_WORK)/reference.v
.PHONY: hits-reference
hits-reference: $(HITS_REFERENCE)
$(HITS_REFERENCE): $(HITS_WORK)/patch.tcl $(NETLIST) scripts/eco_difference.py | $(SRAM_LIBS)
	python3 scripts/eco_difference.py --release $(RESULTS)/6_final.v --patched $(HITS_NETLIST) \
	  $(addprefix --liberty ,$(SLOW_LIB_FILES)) --layout-nets $(HITS_WORK)/layout_nets.txt \
	  --out $(HITS_WORK)/reference_patch.tcl --summary $(HITS_WORK)/reference_difference.txt \
	  --synthesis $(NETLIST) --reference $@.new
	cmp $(HITS_WORK)/reference_patch.tcl $(HITS_WORK)/patch.tcl
	mv $@.new $@

# The stage on the routed release database. The setup margin covers the gap
# between the stage's extraction and sign-off's, up to 0.27 ns on the change's
# own paths of run r26. The fanout limit is the library's. A clock net takes a
# new branch only while its transition, grown with its load, stays under
# 0.20 ns; new leaves that stay early at their weakest size get one delay cell.
HITS_ECO := ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.05 ECO_SLEW_MARGIN=20 ECO_FANOUT_LIMIT=8 \
            ECO_SPREAD_LOADS=32 ECO_CLOCK_LEAF_SLEW=0.20 ECO_CLOCK_TAP_SLEW=0.20 \
            ECO_CLOCK_DELAY_CELLS="sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1"
$(eval $(call content_stamp,hits_eco,flow/eco_hits.tcl $(ECO_REPAIR_SETTINGS),$(HITS_ECO)))
hits-flow: $(HITS_GDS)
$(HITS_RESULTS)/5_route.odb: $(HITS_WORK)/patch.tcl $(STAMPS)/hits_eco
	mkdir -p $(HITS_RESULTS) $(HITS_LOGS) $(HITS_REPORTS)
	ECO_INPUT=$(ROUTED) ECO_INPUT_SPEF=$(RESULTS)/6_final.spef ECO_OUTPUT=$(HITS_RESULTS)/5_route.odb \
	ECO_PATCH=$(HITS_WORK)/patch.tcl ECO_DRC_REPORT=$(HITS_REPORTS)/5_route_drc.rpt \
	ECO_CELLS=$(HITS_REPORTS)/eco_cells.txt ECO_REPAIR_REPORT=$(HITS_REPORTS)/eco_repair.tsv \
	$(HITS_ECO) FLOW_DIR=$(FLOW_DIR) ECO_REPAIR_SETTINGS=$(ECO_REPAIR_SETTINGS) \
	DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/eco_hits.tcl 2>&1 | tee $(HITS_LOGS)/5_4_eco.log
	grep -q '^ECO summary: ' $(HITS_LOGS)/5_4_eco.log
	cp $(RESULTS)/5_route.sdc $(HITS_RESULTS)/5_route.sdc

# fill, final reports and the merged GDS, as for the release
$(HITS_GDS): $(HITS_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=$(HITS_VARIANT) do-finish
	$(ORFS) FLOW_VARIANT=$(HITS_VARIANT) do-gds

# the patched copy's design description, with its paths from the project's root,
# for the sign-off configuration of the change
HITS_DESIGN := $(HITS)/signoff.json
hits-design: $(HITS_DESIGN)
$(HITS_DESIGN): $(HITS)/applied scripts/relocate_design.py
	python3 scripts/relocate_design.py $(HITS)/design.json --folder $(HITS) --plusarg +cases=$(HITS)/tests/cases/ --out $@

# the layout picture with the change's cells marked
HITS_PICTURE := $(HITS)/layout.png
hits-picture: $(HITS_PICTURE)
$(HITS_PICTURE): $(HITS_GDS) scripts/layout_picture.tcl
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(HITS_RESULTS)/6_final.def PICTURE_CELLS_ONLY=1 \
	PICTURE_MARK=$(HITS_REPORTS)/eco_cells.txt PICTURE_RESOLUTION=1.0 PICTURE_PNG=$(HITS)/layout_full.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/layout_picture.tcl
	convert $(HITS)/layout_full.png -resize 640x -colors 64 $@

# the patched cases must equal a fresh run of the patched model
.PHONY: hits-check-cases hits-check-bench hits-early
hits-check-cases: $(HITS)/applied
	cd $(HITS) && python3 model/timing.py > /dev/null
	cd $(HITS) && python3 model/check_network.py
	rm -rf $(HITS)/cases-check && mkdir -p $(HITS)/cases-check
	cd $(HITS) && python3 model/make_cases.py --directory cases-check > cases-summary.txt
	diff -r $(HITS)/tests/cases $(HITS)/cases-check

# the bench, its coverage and its mutants on the patched RTL
hits-check-bench: $(HITS_DESIGN)
	signoff run signoff/tanzanite_hits.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff-hits-bench

# constraints and taps of the changed layout
hits-early: $(HITS_GDS) $(HITS_DESIGN)
	signoff run signoff/tanzanite_hits.toml --early $(HITS_RESULTS)/6_final.def --out $(BUILD)/signoff-hits-early

# continuous integration of the change: the patched cases, bench, coverage and
# mutants, the ECO stage to GDS, its early sign-off, its routed checks, the
# proofs of its netlist before and after layout against the patched RTL, and
# the proof that must find an inverted header bit 40
.PHONY: check-hits
check-hits: hits-check-cases hits-check-bench hits-early hits-reference
	$(MAKE) --no-print-directory VARIANT=hits check-routed equivalence equivalence-faults
