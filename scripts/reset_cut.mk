# A reset cut into a weight payload, on a copy of the synthesized netlist whose
# registers load X at the cut edge. Included after the synthesis rule, whose
# netlist and settings it uses.

RESET_CUT := $(CHECK_FOLDER)/reset-cut
RESET_CUT_SOURCES := tests/reset_cut
RESET_CUT_THREADS ?= 2
RESET_CUT_NETLIST ?= $(NETLIST)
RESET_CUT_COPY = python3 $(RESET_CUT_SOURCES)/cut_netlist.py --kit $(test_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	--models $(RESET_CUT_SOURCES)/cut_cells.v --memory $(SRAM)

# $(call reset_cut_simulate,FOLDER), on the copy FOLDER/cut.v
reset_cut_simulate = $(call simulate_netlist,$(1)/cut.v $(RESET_CUT_SOURCES)/cut_cells.v $(RESET_CUT_SOURCES)/reset_cut_tb.sv,reset_cut_tb,,$(1)/cut.log)

.PHONY: check-reset-cut check-reset-cut-faults

check-reset-cut: SIM_THREADS = $(RESET_CUT_THREADS)
check-reset-cut: $(RESET_CUT_NETLIST)
	rm -rf $(RESET_CUT)/checkout
	mkdir -p $(RESET_CUT)/checkout
	$(RESET_CUT_COPY) $(RESET_CUT_NETLIST) $(RESET_CUT)/checkout/cut.v > $(RESET_CUT)/checkout/masters.txt \
	  || { cat $(RESET_CUT)/checkout/masters.txt; exit 1; }
	tail -n 1 $(RESET_CUT)/checkout/masters.txt
	$(call reset_cut_simulate,$(RESET_CUT)/checkout) || { tail -n 20 $(RESET_CUT)/checkout/cut.log; exit 1; }
	grep -E '^(no cut|cut at)' $(RESET_CUT)/checkout/cut.log
	$(call verdict,$(RESET_CUT)/checkout/cut.log,RESET CUT PASS)
	rm $(RESET_CUT)/checkout/cut.v

# A copy of the RTL whose memory wrappers' access flags lose their reset, as
# in release 1.5, is synthesized with the checkout's settings and must fail on
# a weight word outside the packet.
RESET_CUT_FAULTS := $(RESET_CUT)/faults
check-reset-cut-faults: SIM_THREADS = $(RESET_CUT_THREADS)
check-reset-cut-faults: | $(SRAM_LIBS)
	rm -rf $(RESET_CUT_FAULTS)
	mkdir -p $(RESET_CUT_FAULTS)/rtl $(RESET_CUT_FAULTS)/synth
	cp $(VERILOG_FILES) $(RESET_CUT_FAULTS)/rtl
	sed -i -e 's/^\( *always @(posedge clk\) or negedge rst_n) begin$$/\1) begin/' \
	  -e "s/^\( *\)if (!rst_n) begin$$/\1if (1'b0) begin/" $(RESET_CUT_FAULTS)/rtl/tz_sram.v
	test "$$(diff rtl/tz_sram.v $(RESET_CUT_FAULTS)/rtl/tz_sram.v | grep -c '^>')" = 2
	NUM_CORES=$(RESET_CUT_THREADS) $(SYNTH_SETTINGS) VERILOG_FILES="$(addprefix $(abspath $(RESET_CUT_FAULTS))/rtl/,$(notdir $(VERILOG_FILES)))" SYNTH_RESULTS=$(RESET_CUT_FAULTS)/synth \
	$(SYNTH_CMD) > $(RESET_CUT_FAULTS)/synth/synth.log 2>&1 || { tail -n 20 $(RESET_CUT_FAULTS)/synth/synth.log; exit 1; }
	test -s $(RESET_CUT_FAULTS)/synth/$(DESIGN_NAME).v
	$(RESET_CUT_COPY) $(RESET_CUT_FAULTS)/synth/$(DESIGN_NAME).v $(RESET_CUT_FAULTS)/cut.v > $(RESET_CUT_FAULTS)/masters.txt \
	  || { cat $(RESET_CUT_FAULTS)/masters.txt; exit 1; }
	! $(call reset_cut_simulate,$(RESET_CUT_FAULTS))
	grep -E '^(no cut|cut at)' $(RESET_CUT_FAULTS)/cut.log
	grep -m 8 '^RESET CUT ERROR: ' $(RESET_CUT_FAULTS)/cut.log
	grep -q '^RESET CUT ERROR: cut at edge [0-9]*, .*: u_weight_bank[0-3] address [0-9]* \(holds\|may be written\|written\)' \
	  $(RESET_CUT_FAULTS)/cut.log
	grep -q '^RESET CUT FAIL: [0-9]* of [0-9]* cuts' $(RESET_CUT_FAULTS)/cut.log
	rm $(RESET_CUT_FAULTS)/cut.v
