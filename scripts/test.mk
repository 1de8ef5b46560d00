# scan and four-state checks, with the simulator's command from tools/sim.mk

SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_FOLDER := $(CHECK_FOLDER)/scan
XCHECK_FOLDER := $(CHECK_FOLDER)/xcheck
TEST_RTL_FOLDER ?= rtl
TEST_FOLDER ?= tests
TEST_RTL = $(sort $(wildcard $(TEST_RTL_FOLDER)/*.v))
XCHECK_CASE ?= $(TEST_FOLDER)/cases/sparse.in
XCHECK_CYCLES ?= 7000
XCHECK_FRAMES ?= 3
RESET_FOLDER := $(CHECK_FOLDER)/reset
RESET_BENCH = $(TEST_FOLDER)/reset_scan/reset_scan_tb.sv
RESET_CASE ?= $(TEST_FOLDER)/cases/sparse.in

PDK_ROOT ?= /opt/pdk
test_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(test_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(test_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(test_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(test_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_TRACE = python3 scripts/scan_chains.py --models $(filter-out %_udp.v %_behavioral_bm_bist.v,$(SIM_MODELS))

# the last line of a run's log is its verdict
verdict = test "$$(grep -v '^\s*$$' $(1) | tail -n 1)" = "$(2)"

.PHONY: check-scan check-scan-broken check-xcheck check-xcheck-rtl check-xcheck-netlist \
        check-xcheck-broken check-drain-reset check-drain-reset-broken check-power-up check-power-up-broken \
        check-shift-reset check-shift-reset-broken check-tests

$(SCAN_NETLIST):
	@echo "$@ is missing; make $(LAYOUT_FLOW) builds it"
	@exit 1

# chains traced from scan_in to scan_out
$(SCAN_FOLDER)/chains.dat: $(SCAN_NETLIST) scripts/scan_chains.py
	mkdir -p $(SCAN_FOLDER)
	rm -f $@
	$(SCAN_TRACE) --out $(SCAN_FOLDER) $(SCAN_NETLIST) | tee $(SCAN_FOLDER)/trace.log

# every chain shifted at 20 ns, one capture with rst_n high, and shifted again
check-scan: $(SCAN_FOLDER)/chains.dat
	$(call simulate_netlist,$(SCAN_NETLIST) $(TEST_FOLDER)/scan/scan_tb.sv,scan_tb,+chains=$(SCAN_FOLDER)/chains.dat,$(SCAN_FOLDER)/scan.log) \
	  || { tail -n 20 $(SCAN_FOLDER)/scan.log; exit 1; }
	grep -E '^(capture|SCAN)' $(SCAN_FOLDER)/scan.log
	$(call verdict,$(SCAN_FOLDER)/scan.log,SCAN PASS)

# a copy with one scan input moved one flop up chain 7 must fail both the
# trace and, against the chains of the real netlist, the shift; a copy with the
# test enable of one column's clock gate tied low traces and must fail the shift
SCAN_BROKEN_GATE ?= u_array.columns[10].u_gate.u_cell
check-scan-broken: $(SCAN_FOLDER)/chains.dat
	rm -rf $(SCAN_FOLDER)/broken $(SCAN_FOLDER)/gate
	python3 scripts/scan_break.py --listing $(SCAN_FOLDER)/chain_flops.txt $(SCAN_NETLIST) $(SCAN_FOLDER)/broken/6_final.v
	! $(SCAN_TRACE) --out $(SCAN_FOLDER)/broken $(SCAN_FOLDER)/broken/6_final.v > $(SCAN_FOLDER)/broken/trace.log
	grep 'SCAN TRACE FAIL: chain 7 forks' $(SCAN_FOLDER)/broken/trace.log
	! $(call simulate_netlist,$(SCAN_FOLDER)/broken/6_final.v $(TEST_FOLDER)/scan/scan_tb.sv,scan_tb,+chains=$(SCAN_FOLDER)/chains.dat,$(SCAN_FOLDER)/broken/scan.log)
	grep 'SCAN ERROR: .*chain 7:' $(SCAN_FOLDER)/broken/scan.log
	grep -q '^SCAN FAIL' $(SCAN_FOLDER)/broken/scan.log
	python3 scripts/scan_break.py --gate '$(SCAN_BROKEN_GATE)' $(SCAN_NETLIST) $(SCAN_FOLDER)/gate/6_final.v
	$(SCAN_TRACE) --out $(SCAN_FOLDER)/gate $(SCAN_FOLDER)/gate/6_final.v > $(SCAN_FOLDER)/gate/trace.log
	! $(call simulate_netlist,$(SCAN_FOLDER)/gate/6_final.v $(TEST_FOLDER)/scan/scan_tb.sv,scan_tb,+chains=$(SCAN_FOLDER)/gate/chains.dat,$(SCAN_FOLDER)/gate/scan.log)
	grep -c '^SCAN ERROR' $(SCAN_FOLDER)/gate/scan.log
	grep -q '^SCAN FAIL' $(SCAN_FOLDER)/gate/scan.log

# four-state runs from X through a reset into a replayed case
check-xcheck-rtl:
	mkdir -p $(XCHECK_FOLDER)
	$(call simulate,$(TEST_RTL) $(TEST_FOLDER)/xcheck/xcheck_tb.sv,xcheck_tb,+case=$(XCHECK_CASE) +cycles=$(XCHECK_CYCLES) +frames=$(XCHECK_FRAMES),$(XCHECK_FOLDER)/rtl.log) \
	  || { tail -n 5 $(XCHECK_FOLDER)/rtl.log; exit 1; }
	grep -E '^[0-9]+ edges' $(XCHECK_FOLDER)/rtl.log
	$(call verdict,$(XCHECK_FOLDER)/rtl.log,XCHECK PASS)

check-xcheck-netlist: $(SCAN_NETLIST)
	mkdir -p $(XCHECK_FOLDER)
	$(call simulate_netlist,$(SCAN_NETLIST) $(TEST_FOLDER)/xcheck/xcheck_tb.sv,xcheck_tb,+case=$(XCHECK_CASE) +cycles=$(XCHECK_CYCLES) +frames=$(XCHECK_FRAMES),$(XCHECK_FOLDER)/netlist.log) \
	  || { tail -n 5 $(XCHECK_FOLDER)/netlist.log; exit 1; }
	grep -E '^[0-9]+ edges' $(XCHECK_FOLDER)/netlist.log
	$(call verdict,$(XCHECK_FOLDER)/netlist.log,XCHECK PASS)

check-xcheck: check-xcheck-rtl check-xcheck-netlist

# a copy of the RTL whose end-word pause counter loses its reset must fail
check-xcheck-broken:
	rm -rf $(XCHECK_FOLDER)/broken
	mkdir -p $(XCHECK_FOLDER)/broken/rtl
	cp $(TEST_RTL) $(XCHECK_FOLDER)/broken/rtl
	sed -i "/^ *holdoff <= 3'd0;$$/d" $(XCHECK_FOLDER)/broken/rtl/tz_input.v
	test "$$(diff $(TEST_RTL_FOLDER)/tz_input.v $(XCHECK_FOLDER)/broken/rtl/tz_input.v | grep -c '^<')" = 1
	! $(call simulate,$(XCHECK_FOLDER)/broken/rtl/*.v $(TEST_FOLDER)/xcheck/xcheck_tb.sv,xcheck_tb,+case=$(XCHECK_CASE) +cycles=$(XCHECK_CYCLES) +frames=$(XCHECK_FRAMES),$(XCHECK_FOLDER)/broken/rtl.log)
	grep '^UNKNOWN in_ready' $(XCHECK_FOLDER)/broken/rtl.log

# Resets at edges FIRST, FIRST + STEP and so on after an event's end word.
# The first two groups come 14 and 15 edges into each 22-edge pass of layer 1,
# while the eastern drain registers of row 0 still hold the pass's last sums.
DRAIN_RESET_POINTS ?= 146:22:26,147:22:26,700:59:23

check-drain-reset:
	mkdir -p $(RESET_FOLDER)
	$(call simulate_strict,$(TEST_RTL) $(RESET_BENCH),reset_scan_tb,+test=drain_reset +case=$(RESET_CASE) +resets=$(DRAIN_RESET_POINTS),$(RESET_FOLDER)/drain_reset.log) \
	  || { tail -n 5 $(RESET_FOLDER)/drain_reset.log; exit 1; }
	grep -E '^[0-9]+ resets' $(RESET_FOLDER)/drain_reset.log
	$(call verdict,$(RESET_FOLDER)/drain_reset.log,DRAIN_RESET PASS)

# a copy whose drain windows no longer stay open after a reset until the count runs out must fail
check-drain-reset-broken:
	rm -rf $(RESET_FOLDER)/drain-broken
	mkdir -p $(RESET_FOLDER)/drain-broken/rtl
	cp $(TEST_RTL) $(RESET_FOLDER)/drain-broken/rtl
	sed -i 's/<= drain_flush_next || drain_active_next/<= drain_active_next/' $(RESET_FOLDER)/drain-broken/rtl/tz_array.v
	test "$$(diff $(TEST_RTL_FOLDER)/tz_array.v $(RESET_FOLDER)/drain-broken/rtl/tz_array.v | grep -c '^<')" = 1
	! $(call simulate_strict,$(RESET_FOLDER)/drain-broken/rtl/*.v $(RESET_BENCH),reset_scan_tb,+test=drain_reset +case=$(RESET_CASE) +resets=$(DRAIN_RESET_POINTS),$(RESET_FOLDER)/drain-broken/drain_reset.log)
	grep -A 1 'drain changes while the drain clock is stopped' $(RESET_FOLDER)/drain-broken/drain_reset.log
	grep '^DRAIN_RESET FAIL' $(RESET_FOLDER)/drain-broken/drain_reset.log

# Seeds of the random start, each with its count of edges before the first
# reset. Before that reset the state is not defined, so only the reports of
# the RTL's checks from the reset on fail a run, and a failing run's log gets
# a last line that says so.
POWER_UP_RUNS ?= 1:2 2:60 3:3 4:31 5:5 6:47 7:8 8:17 9:13 10:55 11:21 12:4 13:34 14:9 15:40 16:26 17:6 18:58 19:11 \
	20:37 21:15 22:50 23:24 24:44
power_up = failed=0; \
	for run in $(POWER_UP_RUNS); do \
	  seed=$${run%:*}; \
	  edges=$${run\#*:}; \
	  log=$(2)/seed$$seed.log; \
	  $(call simulate_random_start,$(1) $(RESET_BENCH),reset_scan_tb,+test=power_up +case=$(RESET_CASE) +edges=$$edges,$$log,tanzanite,$$seed); \
	  reports=$$($(call simulation_errors,$$log,reset after) | wc -l); \
	  early=$$(($$($(call simulation_errors,$$log,reset_scan_tb:) | wc -l) - reports)); \
	  if [ "$$reports" != 0 ]; then \
	    echo "POWER_UP FAIL: $$reports reports of the checks after the reset, the first: $$($(call simulation_errors,$$log,reset after) | head -n 1)" >> $$log; \
	  fi; \
	  if $(call verdict,$$log,POWER_UP PASS); then \
	    echo "seed $$seed, $$edges edges before the reset: pass ($$early reports before the reset)"; \
	  else \
	    echo "seed $$seed, $$edges edges before the reset: $$(grep -v '^\s*$$' $$log | tail -n 1)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(POWER_UP_RUNS)) power-up runs failed"; \
	test $$failed = 0

check-power-up:
	rm -rf $(RESET_FOLDER)/power-up
	mkdir -p $(RESET_FOLDER)/power-up
	@$(call power_up,$(TEST_RTL),$(RESET_FOLDER)/power-up)

# a copy whose next_word check keeps its record of the last load through a reset must fail
check-power-up-broken:
	rm -rf $(RESET_FOLDER)/power-up-broken
	mkdir -p $(RESET_FOLDER)/power-up-broken/rtl
	cp $(TEST_RTL) $(RESET_FOLDER)/power-up-broken/rtl
	sed -i -e 's/if (rst_n && !scan_en && word_loaded && /if (word_loaded \&\& /' -e "s/if (!rst_n || scan_en) begin/if (1'b0) begin/" \
	  $(RESET_FOLDER)/power-up-broken/rtl/tz_array.v
	test "$$(diff $(TEST_RTL_FOLDER)/tz_array.v $(RESET_FOLDER)/power-up-broken/rtl/tz_array.v | grep -c '^<')" = 2
	! ( $(call power_up,$(RESET_FOLDER)/power-up-broken/rtl/*.v,$(RESET_FOLDER)/power-up-broken) )
	grep -h '^POWER_UP FAIL' $(RESET_FOLDER)/power-up-broken/*.log | grep -c "next_word differs from the word of its pair's last load"
	test "$$(grep -h '^POWER_UP FAIL' $(RESET_FOLDER)/power-up-broken/*.log | grep -vc 'next_word differs')" = 0

SHIFT_ROUNDS ?= 3
SHIFT_SEED ?= 1
shift_reset_plusargs = +test=shift_reset +case=$(RESET_CASE) +rounds=$(SHIFT_ROUNDS) +seed=$(SHIFT_SEED)

check-shift-reset:
	mkdir -p $(RESET_FOLDER)
	$(call simulate_strict,$(TEST_RTL) $(RESET_BENCH),reset_scan_tb,$(shift_reset_plusargs),$(RESET_FOLDER)/shift_reset.log) \
	  || { tail -n 5 $(RESET_FOLDER)/shift_reset.log; exit 1; }
	grep -E '^shift [0-9]+ and' $(RESET_FOLDER)/shift_reset.log
	$(call verdict,$(RESET_FOLDER)/shift_reset.log,SHIFT_RESET PASS)

# Copies whose memory wrapper checks or requantize write-word check keep their
# record through a scan shift and a reset must fail.
SHIFT_BROKEN := $(RESET_FOLDER)/shift-broken

check-shift-reset-broken:
	rm -rf $(SHIFT_BROKEN)
	mkdir -p $(SHIFT_BROKEN)/memory/rtl $(SHIFT_BROKEN)/requantize/rtl
	cp $(TEST_RTL) $(SHIFT_BROKEN)/memory/rtl
	cp $(TEST_RTL) $(SHIFT_BROKEN)/requantize/rtl
	sed -i -e 's/if (rst_n && !scan_en && requested && /if (requested \&\& /' -e 's/if (rst_n && !scan_en && written && /if (written \&\& /' \
	  -e "s/if (!rst_n || scan_en) begin/if (1'b0) begin/" $(SHIFT_BROKEN)/memory/rtl/tz_sram.v
	test "$$(diff $(TEST_RTL_FOLDER)/tz_sram.v $(SHIFT_BROKEN)/memory/rtl/tz_sram.v | grep -c '^<')" = 3
	sed -i -e 's/if (rst_n && !scan_en && written && /if (written \&\& /' -e "s/if (!rst_n || scan_en) begin/if (1'b0) begin/" \
	  $(SHIFT_BROKEN)/requantize/rtl/tz_requant.v
	test "$$(diff $(TEST_RTL_FOLDER)/tz_requant.v $(SHIFT_BROKEN)/requantize/rtl/tz_requant.v | grep -c '^<')" = 2
	! $(call simulate_strict,$(SHIFT_BROKEN)/memory/rtl/*.v $(RESET_BENCH),reset_scan_tb,$(shift_reset_plusargs),$(SHIFT_BROKEN)/memory.log)
	grep -A 1 'tz_sram: address_reg differs from the address of the last request' $(SHIFT_BROKEN)/memory.log
	grep '^SHIFT_RESET FAIL' $(SHIFT_BROKEN)/memory.log
	! $(call simulate_strict,$(SHIFT_BROKEN)/requantize/rtl/*.v $(RESET_BENCH),reset_scan_tb,$(shift_reset_plusargs),$(SHIFT_BROKEN)/requantize.log)
	grep -A 1 'write words differ from the words of the last position write' $(SHIFT_BROKEN)/requantize.log
	grep '^SHIFT_RESET FAIL' $(SHIFT_BROKEN)/requantize.log

check-tests: check-scan check-scan-broken check-xcheck check-xcheck-broken check-drain-reset check-drain-reset-broken \
             check-power-up check-power-up-broken check-shift-reset check-shift-reset-broken
