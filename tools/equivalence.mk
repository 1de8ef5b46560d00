# the flow's last netlist against the RTL
EQ_WORK := $(CHECK_FOLDER)/eq
EQ_NETLIST ?= $(LAYOUT_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_REFERENCE ?= $(VERILOG_FILES)
EQ_CLOCK ?= clk
EQ_SCAN_ENABLE ?= scan_en
EQ_SCAN_OUTPUT ?= scan_out
EQ_THREADS ?= 4
EQ_WALL_SECONDS ?= 3600

eq_comma := ,
eq_space := $(subst ,, )
EQ_LIBERTY = $(subst $(eq_space),$(eq_comma)$(eq_space),$(foreach lib,$(notdir $(SLOW_LIB_FILES)),'in/$(lib)'))

# The reference is the RTL at the parameters of synthesis. Its scan outputs are
# tied low while the netlist's come from the chains, so both lose them. An x of
# the reference may take any value only where its findings name one. eqcheck
# refuses paths through a symbolic link, which build is, and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(TOOLS_DIR)/eqcheck.yaml | $(SRAM_LIBS)
	test -d $(EQ_STAGES)
	rm -rf $(EQ_WORK)
	mkdir -p $(EQ_WORK)/in
	cp $(SLOW_LIB_FILES) $(EQ_WORK)/in/
	cp -r $(EQ_STAGES) $(EQ_WORK)/in/stages
	$(GATESYN) ref --top $(DESIGN_NAME) -G COLUMNS=$(COLUMNS) -G TRANSPORT_STAGES=$(TRANSPORT_STAGES) \
	  --ignore-assertions --threads $(EQ_THREADS) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  --remove-port $(EQ_SCAN_OUTPUT) --findings $(EQ_WORK)/in/reference.findings \
	  -o $(EQ_WORK)/in/reference.v $(EQ_REFERENCE)
	python3 scripts/drop_output.py $(EQ_NETLIST) $(EQ_SCAN_OUTPUT) $(EQ_WORK)/in/netlist.v
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_WORK)/in/reference.findings; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@CLOCK@|$(EQ_CLOCK)|' \
	    -e 's|@SCAN_ENABLE@|$(EQ_SCAN_ENABLE)|' -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL@|$(EQ_WALL_SECONDS)|' \
	    -e "s|@LIBERTY@|$(EQ_LIBERTY)|" $(TOOLS_DIR)/eqcheck.yaml > $(EQ_WORK)/job.yaml
	! grep -n '@' $(EQ_WORK)/job.yaml
	cd "$$(realpath $(EQ_WORK))" && $(EQCHECK) --config job.yaml 2>&1 | tee run.log
