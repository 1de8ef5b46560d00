# the revision RTL of the checkout beside the release RTL of a commit, under the locked testbench

SIDE_BY_SIDE_SOURCES := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

BUILD ?= build
PDK_ROOT ?= /opt/pdk
VERILATOR ?= verilator
REFERENCE_COMMIT := 47e888c
SIDE_BY_SIDE := $(BUILD)/side-by-side
SIDE_BY_SIDE_THREADS := 4
SIDE_BY_SIDE_TIMEOUT := 120

# Offsets of the internal streams, in cycles after the reference
SIDE_BY_SIDE_OFFSETS := $(SIDE_BY_SIDE_SOURCES)/offsets

# Project runs beside those of design.json, one word for each run, with the
# plusargs of one run joined by commas (+test=backpressure,+seed=4).
PROJECT_RUNS ?= +test=shift_return +test=input_stall +test=end_after_rings +test=empty_config +test=reset_access +test=high_confidence

# The gate fault delays the enable of one clock gate, named by its file and
# instance, and the mismatch below must stop the runs. The drain gate of row 3's
# first four columns opening a cycle late misses column 0's drain load, so the
# first position of every pass in that row takes a stale sum. An empty
# SIDE_BY_SIDE_FAULT_ONLY delays every copy of the gate in its generate loop.
SIDE_BY_SIDE_FAULT_FILE := tz_array.v
SIDE_BY_SIDE_FAULT_GATE := u_drain_gate
SIDE_BY_SIDE_FAULT_ONLY := row == 3 && part == 0
SIDE_BY_SIDE_FAULT_MESSAGE := (u_act_bank[0-3]|head) write [0-9]+ differs

# The offset fault declares one stream a cycle later than the checkout's RTL
# writes it.
SIDE_BY_SIDE_OFFSET_STREAM := u_act_bank1
SIDE_BY_SIDE_OFFSET_MESSAGE := $(SIDE_BY_SIDE_OFFSET_STREAM) write [0-9]+ has offset

# Each gate of the table gets its enable one cycle late in one copy of the
# RTL, behind a plusarg of its own, so one build serves every fault. The copy
# must pass without a fault, and each fault run must print its checks' messages.
GATE_FAULTS := $(SIDE_BY_SIDE_SOURCES)/gate_faults
GATE_FAULT_CASE := config_between
GATE_FAULT_THREADS := 3

# The shift case must fail on a copy whose requantize settings load too late
# for a layer's first sum, which then takes the previous layer's shift. The
# settings load at least 88 cycles ahead of that sum, so a gate one cycle late
# changes no value and the fault copy delays the enable by 88 cycles. At that
# delay the design.json runs still pass, since none of them has a shift of 8
# or more. The simulation checks are compiled out, because the settings gate
# check would stop every run at its first layer change.
SHIFT_CASE := shift_return
SHIFT_CASE_FAULT_FILE := tz_requant.v
SHIFT_CASE_FAULT_GATE := u_settings_gate
SHIFT_CASE_FAULT_CYCLES := 88
SHIFT_CASE_FAULT_MESSAGE := ^BENCH FAIL at edge [0-9]+: word [0-9]+ \(frame

# The confidence case must fail on a copy whose ring ranking reads only bits
# 14:0 of the other candidates' confidences. Every confidence of the other
# runs lies below 32,768, so none of them sees it.
CONFIDENCE_CASE := high_confidence
CONFIDENCE_FAULT_FILE := tz_framer.v
CONFIDENCE_FAULT_FROM := wire [15:0] confidence = result_words[64 * other + 48 +: 16];
CONFIDENCE_FAULT_TO := wire [15:0] confidence = result_words[64 * other + 48 +: 15];
CONFIDENCE_FAULT_MESSAGE := ^BENCH FAIL at edge [0-9]+: word [0-9]+ \(frame

side_by_side_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
side_by_side_models := $(side_by_side_kit)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(side_by_side_kit)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIDE_BY_SIDE_SOURCES)/kit_cells.v
side_by_side_harness := $(SIDE_BY_SIDE_SOURCES)/stream_compare.sv $(SIDE_BY_SIDE_SOURCES)/bank_write_compare.sv \
	$(SIDE_BY_SIDE_SOURCES)/tanzanite_side_by_side.sv
side_by_side_bench := tb/tanzanite_tb.sv

# $(call side_by_side_build,FOLDER,SOURCES[,THREADS]), the executable is FOLDER/obj/bench
side_by_side_build = $(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique --output-groups $(or $(3),$(SIDE_BY_SIDE_THREADS)) \
	-j $(or $(3),$(SIDE_BY_SIDE_THREADS)) --Mdir $(1)/obj -o bench --top-module tanzanite_tb \
	$(side_by_side_models) $(2) $(side_by_side_bench) > $(1)/build.log 2>&1 \
	|| { tail -n 30 $(1)/build.log; exit 1; }

side_by_side_comma := ,
side_by_side_copy = python3 $(SIDE_BY_SIDE_SOURCES)/copy_rtl.py

# $(call side_by_side_replace,FILE,FROM,TO), where FROM must appear in FILE exactly once
side_by_side_replace = python3 -c 'import sys, pathlib; path = pathlib.Path(sys.argv[1]); text = path.read_text(); \
	  sys.exit("fault: the text is not in " + sys.argv[1] + " exactly once") if text.count(sys.argv[2]) != 1 \
	  else path.write_text(text.replace(sys.argv[2], sys.argv[3]))' '$(1)' '$(2)' '$(3)'
side_by_side_delay = python3 $(SIDE_BY_SIDE_SOURCES)/delay_gate.py $(1)/$(SIDE_BY_SIDE_FAULT_FILE) $(SIDE_BY_SIDE_FAULT_GATE) \
	$(if $(SIDE_BY_SIDE_FAULT_ONLY),--only '$(SIDE_BY_SIDE_FAULT_ONLY)')
side_by_side_cases = python3 $(SIDE_BY_SIDE_SOURCES)/run_cases.py --design design.json --cases tests/cases \
	--timeout $(SIDE_BY_SIDE_TIMEOUT) --jobs $(SIDE_BY_SIDE_THREADS) \
	$(foreach run,$(PROJECT_RUNS),--run '$(subst $(side_by_side_comma), ,$(run))')

.PHONY: check-side-by-side check-side-by-side-faults check-gate-checks-faults check-shift-case-fault check-confidence-fault side-by-side-compare

# the checkout's RTL and the release RTL in one build
side-by-side-compare:
	rm -rf $(SIDE_BY_SIDE)/compare
	mkdir -p $(SIDE_BY_SIDE)/compare
	$(side_by_side_copy) --top-name tanzanite_under_test --out $(SIDE_BY_SIDE)/compare/under_test
	$(side_by_side_copy) --commit $(REFERENCE_COMMIT) --prefix reference_ --out $(SIDE_BY_SIDE)/compare/reference
	$(call side_by_side_build,$(SIDE_BY_SIDE)/compare,$(side_by_side_harness) \
	  -f $(SIDE_BY_SIDE)/compare/under_test/files.f -f $(SIDE_BY_SIDE)/compare/reference/files.f)

# every run, with the ports compared each cycle and the internal streams in order at their declared offsets
check-side-by-side: side-by-side-compare
	$(side_by_side_cases) --bench $(SIDE_BY_SIDE)/compare/obj/bench --logs $(SIDE_BY_SIDE)/compare/logs \
	  --offsets $(SIDE_BY_SIDE_OFFSETS)

# The comparison must stop on the expected mismatch with one stream's offset
# declared a cycle off, and on a copy with one gate's enable a cycle late. The
# testbench then runs on that copy alone, and its verdicts are only reported.
check-side-by-side-faults: side-by-side-compare
	rm -rf $(SIDE_BY_SIDE)/fault
	mkdir -p $(SIDE_BY_SIDE)/fault/alone
	awk '$$1 == "$(SIDE_BY_SIDE_OFFSET_STREAM)" { $$2 += 1 } { print }' $(SIDE_BY_SIDE_OFFSETS) > $(SIDE_BY_SIDE)/fault/offsets
	! cmp -s $(SIDE_BY_SIDE_OFFSETS) $(SIDE_BY_SIDE)/fault/offsets
	$(side_by_side_cases) --bench $(SIDE_BY_SIDE)/compare/obj/bench --logs $(SIDE_BY_SIDE)/fault/offset_logs \
	  --offsets $(SIDE_BY_SIDE)/fault/offsets --expect-mismatch '$(SIDE_BY_SIDE_OFFSET_MESSAGE)'
	$(side_by_side_copy) --top-name tanzanite_under_test --out $(SIDE_BY_SIDE)/fault/under_test
	$(call side_by_side_delay,$(SIDE_BY_SIDE)/fault/under_test)
	$(side_by_side_copy) --commit $(REFERENCE_COMMIT) --prefix reference_ --out $(SIDE_BY_SIDE)/fault/reference
	! cmp -s rtl/$(SIDE_BY_SIDE_FAULT_FILE) $(SIDE_BY_SIDE)/fault/under_test/$(SIDE_BY_SIDE_FAULT_FILE)
	$(call side_by_side_build,$(SIDE_BY_SIDE)/fault,$(side_by_side_harness) \
	  -f $(SIDE_BY_SIDE)/fault/under_test/files.f -f $(SIDE_BY_SIDE)/fault/reference/files.f)
	$(side_by_side_cases) --bench $(SIDE_BY_SIDE)/fault/obj/bench --logs $(SIDE_BY_SIDE)/fault/logs \
	  --offsets $(SIDE_BY_SIDE_OFFSETS) --expect-mismatch '$(SIDE_BY_SIDE_FAULT_MESSAGE)'
	$(side_by_side_copy) --out $(SIDE_BY_SIDE)/fault/alone/rtl
	$(call side_by_side_delay,$(SIDE_BY_SIDE)/fault/alone/rtl)
	$(call side_by_side_build,$(SIDE_BY_SIDE)/fault/alone,-f $(SIDE_BY_SIDE)/fault/alone/rtl/files.f)
	$(side_by_side_cases) --bench $(SIDE_BY_SIDE)/fault/alone/obj/bench --logs $(SIDE_BY_SIDE)/fault/alone/logs --bench-only

check-gate-checks-faults:
	rm -rf $(SIDE_BY_SIDE)/gate-faults
	mkdir -p $(SIDE_BY_SIDE)/gate-faults
	$(side_by_side_copy) --out $(SIDE_BY_SIDE)/gate-faults/rtl
	python3 $(SIDE_BY_SIDE_SOURCES)/gate_check_faults.py --table $(GATE_FAULTS) apply --rtl $(SIDE_BY_SIDE)/gate-faults/rtl
	$(call side_by_side_build,$(SIDE_BY_SIDE)/gate-faults,-f $(SIDE_BY_SIDE)/gate-faults/rtl/files.f)
	python3 $(SIDE_BY_SIDE_SOURCES)/gate_check_faults.py --table $(GATE_FAULTS) run \
	  --bench $(SIDE_BY_SIDE)/gate-faults/obj/bench --cases tests/cases --case $(GATE_FAULT_CASE) \
	  --logs $(SIDE_BY_SIDE)/gate-faults/logs --jobs $(GATE_FAULT_THREADS) --timeout $(SIDE_BY_SIDE_TIMEOUT)

# the testbench alone on the late settings copy, where the shift case must fail on a frame word
check-shift-case-fault:
	rm -rf $(SIDE_BY_SIDE)/shift-fault
	mkdir -p $(SIDE_BY_SIDE)/shift-fault
	$(side_by_side_copy) --out $(SIDE_BY_SIDE)/shift-fault/rtl
	python3 $(SIDE_BY_SIDE_SOURCES)/delay_gate.py $(SIDE_BY_SIDE)/shift-fault/rtl/$(SHIFT_CASE_FAULT_FILE) \
	  $(SHIFT_CASE_FAULT_GATE) --cycles $(SHIFT_CASE_FAULT_CYCLES)
	! cmp -s rtl/$(SHIFT_CASE_FAULT_FILE) $(SIDE_BY_SIDE)/shift-fault/rtl/$(SHIFT_CASE_FAULT_FILE)
	$(call side_by_side_build,$(SIDE_BY_SIDE)/shift-fault,-DSYNTHESIS -f $(SIDE_BY_SIDE)/shift-fault/rtl/files.f)
	python3 $(SIDE_BY_SIDE_SOURCES)/run_cases.py --design design.json --cases tests/cases \
	  --timeout $(SIDE_BY_SIDE_TIMEOUT) --jobs $(SIDE_BY_SIDE_THREADS) --run '+test=$(SHIFT_CASE)' \
	  --bench $(SIDE_BY_SIDE)/shift-fault/obj/bench --logs $(SIDE_BY_SIDE)/shift-fault/logs --bench-only
	grep -E '$(SHIFT_CASE_FAULT_MESSAGE)' $(SIDE_BY_SIDE)/shift-fault/logs/$(SHIFT_CASE).log

# the testbench alone on the copy with a 15-bit ranking compare, where the confidence case must fail on a frame word
check-confidence-fault:
	rm -rf $(SIDE_BY_SIDE)/confidence-fault
	mkdir -p $(SIDE_BY_SIDE)/confidence-fault
	$(side_by_side_copy) --out $(SIDE_BY_SIDE)/confidence-fault/rtl
	$(call side_by_side_replace,$(SIDE_BY_SIDE)/confidence-fault/rtl/$(CONFIDENCE_FAULT_FILE),$(CONFIDENCE_FAULT_FROM),$(CONFIDENCE_FAULT_TO))
	! cmp -s rtl/$(CONFIDENCE_FAULT_FILE) $(SIDE_BY_SIDE)/confidence-fault/rtl/$(CONFIDENCE_FAULT_FILE)
	$(call side_by_side_build,$(SIDE_BY_SIDE)/confidence-fault,-f $(SIDE_BY_SIDE)/confidence-fault/rtl/files.f)
	$(side_by_side_cases) --bench $(SIDE_BY_SIDE)/confidence-fault/obj/bench --logs $(SIDE_BY_SIDE)/confidence-fault/logs --bench-only
	grep -E '$(CONFIDENCE_FAULT_MESSAGE)' $(SIDE_BY_SIDE)/confidence-fault/logs/$(CONFIDENCE_CASE).log

# The checkout's RTL beside release 1.3's, with the ports and the registers of
# the groups that the area recovery changed compared in every cycle.
RELEASE_COMMIT := 0b26418
RELEASE_REGISTERS := $(BUILD)/release-registers
RELEASE_REGISTERS_THREADS := 3

# The fault copy loads one column pair's next words a cycle late, and the
# comparison must stop on that column's next_word.
RELEASE_FAULT_FILE := tz_array.v
RELEASE_FAULT_GATE := u_load_gate
RELEASE_FAULT_ONLY := pair == 2
RELEASE_FAULT_MESSAGE := u_array\.columns\[[45]\] next_word is

# The mask fault drives the upper half of every activation bank's A_BM from
# the lower half-word enable, and the comparison must stop on a bank's A_BM.
RELEASE_MASK_FAULT_FILE := tz_sram.v
RELEASE_MASK_FAULT_FROM := {{32{write_halves_reg[1]}}, {32{write_halves_reg[0]}}}
RELEASE_MASK_FAULT_TO := {{32{write_halves_reg[0]}}, {32{write_halves_reg[0]}}}
RELEASE_MASK_FAULT_MESSAGE := u_act_bank[0-3] A_BM is

release_registers_harness := $(SIDE_BY_SIDE_SOURCES)/register_compare.sv $(SIDE_BY_SIDE_SOURCES)/wrapper_compare.sv \
	$(SIDE_BY_SIDE_SOURCES)/tanzanite_release_registers.sv
release_registers_cases = python3 $(SIDE_BY_SIDE_SOURCES)/run_cases.py --design design.json --cases tests/cases \
	--timeout $(SIDE_BY_SIDE_TIMEOUT) --jobs $(RELEASE_REGISTERS_THREADS) --registers \
	$(foreach run,$(PROJECT_RUNS),--run '$(subst $(side_by_side_comma), ,$(run))')

# $(call release_registers_compare,FOLDER), the checkout's RTL copied to FOLDER/under_test
release_registers_compare = \
	$(side_by_side_copy) --commit $(RELEASE_COMMIT) --prefix release_ --out $(1)/release && \
	$(call side_by_side_build,$(1),$(release_registers_harness) \
	  -f $(1)/under_test/files.f -f $(1)/release/files.f,$(RELEASE_REGISTERS_THREADS))

.PHONY: check-release-registers check-release-registers-faults

check-release-registers:
	rm -rf $(RELEASE_REGISTERS)/compare
	mkdir -p $(RELEASE_REGISTERS)/compare
	$(side_by_side_copy) --top-name tanzanite_under_test --out $(RELEASE_REGISTERS)/compare/under_test
	$(call release_registers_compare,$(RELEASE_REGISTERS)/compare)
	$(release_registers_cases) --bench $(RELEASE_REGISTERS)/compare/obj/bench --logs $(RELEASE_REGISTERS)/compare/logs

check-release-registers-faults:
	rm -rf $(RELEASE_REGISTERS)/fault $(RELEASE_REGISTERS)/mask-fault
	mkdir -p $(RELEASE_REGISTERS)/fault $(RELEASE_REGISTERS)/mask-fault
	$(side_by_side_copy) --top-name tanzanite_under_test --out $(RELEASE_REGISTERS)/fault/under_test
	python3 $(SIDE_BY_SIDE_SOURCES)/delay_gate.py $(RELEASE_REGISTERS)/fault/under_test/$(RELEASE_FAULT_FILE) \
	  $(RELEASE_FAULT_GATE) --only '$(RELEASE_FAULT_ONLY)'
	! cmp -s rtl/$(RELEASE_FAULT_FILE) $(RELEASE_REGISTERS)/fault/under_test/$(RELEASE_FAULT_FILE)
	$(call release_registers_compare,$(RELEASE_REGISTERS)/fault)
	$(release_registers_cases) --bench $(RELEASE_REGISTERS)/fault/obj/bench --logs $(RELEASE_REGISTERS)/fault/logs \
	  --expect-mismatch '$(RELEASE_FAULT_MESSAGE)'
	$(side_by_side_copy) --top-name tanzanite_under_test --out $(RELEASE_REGISTERS)/mask-fault/under_test
	$(call side_by_side_replace,$(RELEASE_REGISTERS)/mask-fault/under_test/$(RELEASE_MASK_FAULT_FILE),$(RELEASE_MASK_FAULT_FROM),$(RELEASE_MASK_FAULT_TO))
	! cmp -s rtl/$(RELEASE_MASK_FAULT_FILE) $(RELEASE_REGISTERS)/mask-fault/under_test/$(RELEASE_MASK_FAULT_FILE)
	$(call release_registers_compare,$(RELEASE_REGISTERS)/mask-fault)
	$(release_registers_cases) --bench $(RELEASE_REGISTERS)/mask-fault/obj/bench --logs $(RELEASE_REGISTERS)/mask-fault/logs \
	  --expect-mismatch '$(RELEASE_MASK_FAULT_MESSAGE)'
