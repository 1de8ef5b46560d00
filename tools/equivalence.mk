# the flow's last netlist against the RTL, and the synthesis netlist where
# EQ_SYNTH_NETLIST names one
EQ_WORK := $(CHECK_FOLDER)/eq
EQ_NETLIST ?= $(LAYOUT_NETLIST)
EQ_SYNTH_WORK := $(CHECK_FOLDER)/eq-synth
EQ_SYNTH_NETLIST ?=
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_REFERENCE ?= $(VERILOG_FILES)
EQ_CLOCK ?= clk
EQ_SCAN_ENABLE ?= scan_en
EQ_SCAN_OUTPUT ?= scan_out
# The proof and its fault case run side by side after the flow, when nearly
# every core is free, and two proofs of seven threads fit in 15.
EQ_THREADS ?= 7
EQ_WALL_SECONDS ?= 3600

eq_comma := ,
eq_space := $(subst ,, )
EQ_LIBERTY = $(subst $(eq_space),$(eq_comma)$(eq_space),$(foreach lib,$(notdir $(SLOW_LIB_FILES)),'in/$(lib)'))

# The reference is the RTL at the parameters of synthesis. Its scan outputs are
# tied low while the netlist's come from the chains, so both lose them. An x of
# the reference may take any value only where its findings name one. eqcheck
# refuses paths through a symbolic link, which build is, and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
define eq_job
test -d $(EQ_STAGES)
rm -rf $(1)
mkdir -p $(1)/in
cp $(SLOW_LIB_FILES) $(1)/in/
cp -r $(EQ_STAGES) $(1)/in/stages
$(GATESYN) ref --top $(DESIGN_NAME) -G COLUMNS=$(COLUMNS) -G TRANSPORT_STAGES=$(TRANSPORT_STAGES) \
  --ignore-assertions --threads $(EQ_THREADS) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
  --remove-port $(EQ_SCAN_OUTPUT) --findings $(1)/in/reference.findings \
  -o $(1)/in/reference.v $(EQ_REFERENCE)
python3 scripts/drop_output.py $(2) $(EQ_SCAN_OUTPUT) $(1)/in/netlist.v
golden_x=free; \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/reference.findings; then golden_x=dont_care; fi; \
sed -e 's|@TOP@|$(DESIGN_NAME)|' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@CLOCK@|$(EQ_CLOCK)|' \
    -e 's|@SCAN_ENABLE@|$(EQ_SCAN_ENABLE)|' -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL@|$(EQ_WALL_SECONDS)|' \
    -e "s|@LIBERTY@|$(EQ_LIBERTY)|" $(TOOLS_DIR)/eqcheck.yaml > $(1)/job.yaml
! grep -n '@' $(1)/job.yaml
endef

eq_run = cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml 2>&1 | tee run.log

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(EQ_SYNTH_NETLIST) $(TOOLS_DIR)/eqcheck.yaml | $(SRAM_LIBS)
	$(if $(EQ_SYNTH_NETLIST),$(call eq_job,$(EQ_SYNTH_WORK),$(EQ_SYNTH_NETLIST)))
	$(if $(EQ_SYNTH_NETLIST),$(call eq_run,$(EQ_SYNTH_WORK)))
	$(call eq_job,$(EQ_WORK),$(EQ_NETLIST))
	$(call eq_run,$(EQ_WORK))

# The proof of a copy of the netlist with an inverter in front of
# EQ_FAULT_CELL's pin EQ_FAULT_INPUT must end in a difference with a
# counterexample. Exit 2 is no answer and fails.
EQ_FAULT_WORK := $(CHECK_FOLDER)/eq-fault
EQ_FAULT_NETLIST ?= $(EQ_NETLIST)
EQ_FAULT_CELL ?=
EQ_FAULT_INPUT ?= D
eq_different = grep -q '"verdict":"NOT-EQUIVALENT","exit_code":1,' $(1)/report.json && \
	grep -q '"differences_found":[1-9]' $(1)/report.json && grep -q '"witness":{"' $(1)/report.json

.PHONY: equivalence-faults
equivalence-faults: $(EQ_FAULT_NETLIST) $(TOOLS_DIR)/eqcheck.yaml | $(SRAM_LIBS)
	test -n '$(EQ_FAULT_CELL)'
	$(call eq_job,$(EQ_FAULT_WORK),$(EQ_FAULT_NETLIST))
	python3 scripts/spoil_netlist.py $(EQ_FAULT_WORK)/in/netlist.v $(EQ_FAULT_WORK)/in/spoiled.v \
	  --cell '$(EQ_FAULT_CELL)' --input $(EQ_FAULT_INPUT)
	mv $(EQ_FAULT_WORK)/in/spoiled.v $(EQ_FAULT_WORK)/in/netlist.v
	! { $(call eq_run,$(EQ_FAULT_WORK)); }
	$(call eq_different,$(EQ_FAULT_WORK))
