# Metal-only changes on the routed release database. The base fingerprint
# tells the layout that went to the chip, and the stage refuses any other start.

BASE_FINGERPRINT := flow/base_fingerprint
BASE_DATABASE ?= $(RESULTS)/6_final.odb
BASE_GDS ?= $(RESULTS)/6_final.gds
BASE_WORK := $(CHECK_FOLDER)/base
KIT_LAYER_TABLE = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
base_instances = FINGERPRINT_DATABASE=$(1) FINGERPRINT_WORK=$(2) $(OPENROAD_RUN) scripts/base_fingerprint.tcl
base_layers = python3 scripts/base_layers.py --gds $(1) --layers $(KIT_LAYER_TABLE)
project_path = $(patsubst $(CURDIR)/%,%,$(abspath $(1)))

.PHONY: base-fingerprint check-base metal-change check-metal-start-faults

# The fingerprint is a generated file, kept in the repository for the release
# whose layout went to the chip. RUN names that layout's run. The instance
# list stays in build/base, where check-base finds it to name a difference.
base-fingerprint:
	test -n "$(RUN)" || { echo "name the layout's run: make base-fingerprint RUN=r62"; exit 1; }
	test -f $(BASE_DATABASE)
	test -f $(BASE_GDS)
	rm -rf $(BASE_WORK)
	mkdir -p $(BASE_WORK)
	FINGERPRINT_WRITE=$(BASE_WORK)/instances.part $(call base_instances,$(BASE_DATABASE),$(BASE_WORK))
	$(call base_layers,$(BASE_GDS)) --write $(BASE_WORK)/layers.part
	{ echo "# written by make base-fingerprint from the layout of run $(RUN); do not edit"; \
	  echo "database $(call project_path,$(BASE_DATABASE))"; \
	  echo "gds $(call project_path,$(BASE_GDS))"; \
	  cat $(BASE_WORK)/instances.part $(BASE_WORK)/layers.part; } > $(BASE_FINGERPRINT)

# a database and GDS against the committed fingerprint
check-base:
	mkdir -p $(BASE_WORK)/check
	status=0; \
	FINGERPRINT_CHECK=$(BASE_FINGERPRINT) FINGERPRINT_REFERENCE=$(BASE_WORK)/instances \
	  $(call base_instances,$(BASE_DATABASE),$(BASE_WORK)/check) 2>&1 | tee $(BASE_WORK)/check/instances.log || status=1; \
	grep -q '^pass  base instances: ' $(BASE_WORK)/check/instances.log || status=1; \
	$(call base_layers,$(BASE_GDS)) --check $(BASE_FINGERPRINT) 2>&1 | tee $(BASE_WORK)/check/layers.log || status=1; \
	grep -q '^pass  base layers: ' $(BASE_WORK)/check/layers.log || status=1; \
	exit $$status

# The stage runs on the routed release database as a flow variant of its own:
# the change, routing and the variant's 6_1_fill.odb in one session, then the
# flow's final report and GDS. METAL_CHANGE names the change.
METAL_CHANGE ?= eco/scratch_spare_change.tcl
METAL_VARIANT := metal
METAL_START ?= $(BASE_DATABASE)
METAL_START_GDS ?= $(BASE_GDS)
METAL_START_SDC ?= $(RESULTS)/6_final.sdc
METAL_START_SPEF ?= $(RESULTS)/6_final.spef
METAL_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/$(METAL_VARIANT)
METAL_LOGS := $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(METAL_VARIANT)
METAL_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(METAL_VARIANT)
METAL_SPARES ?= spare_*
METAL_STAGE = BASE_FINGERPRINT=$(BASE_FINGERPRINT) METAL_SPARES='$(METAL_SPARES)' METAL_ROUTE_OPTIONS='$(METAL_ROUTE_OPTIONS)' \
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/metal_change.tcl
metal-change: | $(SRAM_LIBS)
	test -f $(METAL_CHANGE)
	test -f $(METAL_START_SDC)
	test -f $(METAL_START_SPEF)
	$(MAKE) --no-print-directory check-base BASE_DATABASE=$(METAL_START) BASE_GDS=$(METAL_START_GDS)
	rm -rf $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	METAL_START=$(METAL_START) METAL_START_SDC=$(METAL_START_SDC) METAL_START_SPEF=$(METAL_START_SPEF) \
	METAL_CHANGE=$(METAL_CHANGE) METAL_WORK=$(METAL_REPORTS)/work BASE_REFERENCE=$(BASE_WORK)/instances \
	METAL_DRC_REPORT=$(METAL_REPORTS)/6_0_metal_drc.rpt METAL_ANTENNA_REPORT=$(METAL_REPORTS)/6_0_metal_antennas.rpt \
	METAL_OUTPUT=$(METAL_RESULTS)/6_1_fill.odb $(METAL_STAGE) 2>&1 | tee $(METAL_LOGS)/6_0_metal_change.log
	grep -q '^Metal change: .* written to $(METAL_RESULTS)/6_1_fill.odb' $(METAL_LOGS)/6_0_metal_change.log
	cp $(METAL_START_SDC) $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_START_SDC) $(METAL_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-6_report do-gds
	test $(METAL_RESULTS)/6_final.gds -nt $(METAL_RESULTS)/6_1_fill.odb

# The stage's start check must pass the routed layout against a fingerprint of
# its own, and refuse a copy with one cell moved by a site, naming the cell
# from the instance list and, without the list, the run of instances that holds
# it; the instance check of check-base must refuse the copy too. The layer
# digest must refuse a copy of the GDS with one flop moved by a site. Nothing
# is routed.
METAL_FAULTS := $(CHECK_FOLDER)/metal-faults
METAL_FAULT_CELL := u_framer.out_data\[40\]$$_DFFE_PN0P_
METAL_START_CHECK = METAL_START_ONLY=1 BASE_FINGERPRINT=$(METAL_FAULTS)/fingerprint FLOW_DIR=$(FLOW_DIR) \
	$(OPENROAD_RUN) flow/metal_change.tcl
check-metal-start-faults: CHECK_THREADS = 1
check-metal-start-faults:
	test -f $(LAYOUT_DATABASE)
	test -f $(LAYOUT_GDS)
	rm -rf $(METAL_FAULTS)
	mkdir -p $(METAL_FAULTS)
	FINGERPRINT_WRITE=$(METAL_FAULTS)/instances.part $(call base_instances,$(LAYOUT_DATABASE),$(METAL_FAULTS))
	$(call base_layers,$(LAYOUT_GDS)) --write $(METAL_FAULTS)/layers.part
	cat $(METAL_FAULTS)/instances.part $(METAL_FAULTS)/layers.part > $(METAL_FAULTS)/fingerprint
	METAL_START=$(LAYOUT_DATABASE) METAL_WORK=$(METAL_FAULTS)/layout $(METAL_START_CHECK) 2>&1 | tee $(METAL_FAULTS)/layout.log
	grep -q '^pass  metal start: ' $(METAL_FAULTS)/layout.log
	SPOIL_LAYOUT=$(LAYOUT_DATABASE) SPOIL_INSTANCE='$(METAL_FAULT_CELL)' SPOIL_OUTPUT=$(METAL_FAULTS)/moved.odb \
	  $(OPENROAD_RUN) scripts/spoil_placement.tcl
	! METAL_START=$(METAL_FAULTS)/moved.odb METAL_WORK=$(METAL_FAULTS)/moved BASE_REFERENCE=$(METAL_FAULTS)/instances \
	  $(METAL_START_CHECK) 2>&1 | tee $(METAL_FAULTS)/moved.log
	grep -qF 'first difference: $(METAL_FAULT_CELL) is sg13g2_' $(METAL_FAULTS)/moved.log
	grep -q '^FAIL  metal start: ' $(METAL_FAULTS)/moved.log
	! METAL_START=$(METAL_FAULTS)/moved.odb METAL_WORK=$(METAL_FAULTS)/moved-alone \
	  $(METAL_START_CHECK) 2>&1 | tee $(METAL_FAULTS)/moved-alone.log
	grep -q '^FAIL  metal start: .*; first difference among the instances from ' $(METAL_FAULTS)/moved-alone.log
	! FINGERPRINT_CHECK=$(METAL_FAULTS)/fingerprint FINGERPRINT_REFERENCE=$(METAL_FAULTS)/instances \
	  $(call base_instances,$(METAL_FAULTS)/moved.odb,$(METAL_FAULTS)/moved-base) 2>&1 | tee $(METAL_FAULTS)/moved-base.log
	grep -qF 'FAIL  base instances: $(METAL_FAULTS)/moved.odb differs' $(METAL_FAULTS)/moved-base.log
	grep -qF 'first difference: $(METAL_FAULT_CELL) is sg13g2_' $(METAL_FAULTS)/moved-base.log
	$(call base_layers,$(LAYOUT_GDS)) --check $(METAL_FAULTS)/fingerprint | tee $(METAL_FAULTS)/layers.log
	grep -q '^pass  base layers: ' $(METAL_FAULTS)/layers.log
	python3 scripts/spoil_gds.py --gds $(LAYOUT_GDS) --out $(METAL_FAULTS)/moved.gds --cell sg13g2_sdfrbpq_1 --shift 0.48
	! $(call base_layers,$(METAL_FAULTS)/moved.gds) --check $(METAL_FAULTS)/fingerprint | tee $(METAL_FAULTS)/moved-layers.log
	grep -q '^FAIL  base layers: .*every cell is as it was, and the top cell ' $(METAL_FAULTS)/moved-layers.log
	rm $(METAL_FAULTS)/moved.odb $(METAL_FAULTS)/moved.gds
