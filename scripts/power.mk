POWER_FOLDER ?= $(BUILD)/power
POWER_TEST ?= workload
POWER_SEED ?= 1
POWER_PERIOD_NS ?= 5.88
POWER_THREADS ?= 4
POWER_IDLE_SIGNALS ?= u_sequencer.running,u_sequencer.column_enable

# sign-off's power step, whose instance table is summed by group
POWER_SIGNOFF ?= $(BUILD)/signoff/tanzanite/power
POWER_INSTANCES ?= $(POWER_SIGNOFF)/instances.tsv
POWER_REPORT ?= $(BUILD)/signoff/tanzanite/report.json

# the layout whose power is estimated, and the clock-network list that the
# estimate writes for it
POWER_DATABASE ?= $(LAYOUT_RESULTS)/6_final.def
POWER_SPEF ?=
POWER_ESTIMATE_FOLDER ?= $(POWER_FOLDER)/estimate
POWER_GROUPS ?= $(POWER_ESTIMATE_FOLDER)/groups.log
POWER_OPENROAD ?= openroad

# a flip-flop that holds draws 6.4 to 6.6 uW on the running clock and under
# 0.2 uW behind a shut gate (sign-off run s15, typical corner), so a gate
# saves about 6.2 uW for each flip-flop and held cycle
POWER_HOLD_UW ?= 6.2

PDK_ROOT ?= /opt/pdk
power_sram_models := \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
power_rtl := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
power_build := $(POWER_FOLDER)/obj

.PHONY: power-activity power-groups power-estimate check-power-groups-faults

# the locked bench on this checkout's RTL, every design signal compared at each rising clock edge
power-activity:
	mkdir -p $(power_build)
	verilator --timing --timescale 1ns/1ps --public-flat-rw -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  -DFUNCTIONAL --cc --exe --build -j $(POWER_THREADS) -O2 --prefix Vactivity --top-module tanzanite_tb \
	  --Mdir $(power_build) -o activity $(abspath scripts/activity_count.cpp) \
	  scripts/activity_cells.v $(power_sram_models) $(power_rtl) tb/tanzanite_tb.sv > $(POWER_FOLDER)/build.log 2>&1 \
	  || { tail -n 20 $(POWER_FOLDER)/build.log; exit 1; }
	timeout 600 $(power_build)/activity +test=$(POWER_TEST) +seed=$(POWER_SEED) +period_ns=$(POWER_PERIOD_NS) \
	  +activity_folder=$(POWER_FOLDER) +watch=$(POWER_IDLE_SIGNALS) > $(POWER_FOLDER)/activity.log 2>&1 \
	  || { tail -n 5 $(POWER_FOLDER)/activity.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_FOLDER)/activity.log || { echo "power-activity: the bench did not pass"; exit 1; }
	grep -E '^(FIGURE|ZERO|CYCLES)' $(POWER_FOLDER)/activity.log

# a stage's database as DEF, which the estimate reads
$(RESULTS)/%.def: $(RESULTS)/%.odb
	DEF_DATABASE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit scripts/write_def.tcl

power-estimate: power-activity $(POWER_DATABASE)
	mkdir -p $(POWER_ESTIMATE_FOLDER)
	POWER_OUT=$(POWER_ESTIMATE_FOLDER) POWER_DATABASE=$(POWER_DATABASE) POWER_SPEF=$(POWER_SPEF) \
	  POWER_ACTIVITY=$(POWER_FOLDER)/activity_bits.tsv \
	  timeout 1800 $(POWER_OPENROAD) -no_splash -threads $(POWER_THREADS) -exit scripts/power_estimate.tcl \
	  > $(POWER_ESTIMATE_FOLDER)/estimate.log 2>&1 || { tail -n 5 $(POWER_ESTIMATE_FOLDER)/estimate.log; exit 1; }
	grep -E '^(power_estimate|POWER)' $(POWER_ESTIMATE_FOLDER)/estimate.log
	python3 scripts/power_groups.py $(POWER_ESTIMATE_FOLDER)/instances.tsv --groups $(POWER_GROUPS) \
	  --out $(POWER_ESTIMATE_FOLDER)/

power-groups: power-activity
	test -f $(POWER_GROUPS) || { echo "power-groups: no $(POWER_GROUPS), make power-estimate writes it"; exit 1; }
	python3 scripts/power_groups.py $(POWER_INSTANCES) --groups $(POWER_GROUPS) --report $(POWER_REPORT) \
	  --out $(POWER_FOLDER)/signoff_
	python3 scripts/power_table.py $(POWER_FOLDER)/signoff_registers.tsv $(POWER_FOLDER)/activity_groups.tsv \
	  --signals $(POWER_FOLDER)/activity_signals.tsv --changes $(POWER_FOLDER)/activity_changes.bin \
	  --hold-uw $(POWER_HOLD_UW) \
	  --domain 'drain chain, a gate per row=u_array\.columns\[\d+\]\.cells\[(\d+)\]\.u_cell\.drain' \
	  --domain 'next word, a gate per column=u_array\.columns\[(\d+)\]\.next_word' \
	  --domain 'current word, a gate per column=u_array\.columns\[(\d+)\]\.current_word' \
	  --domain 'gather taps, a gate per column=u_gather\.columns\[(\d+)\]\.taps' \
	  --domain 'requantize units, a gate each=u_requant\.units\[(\d+)\]\.(?:delay|floor_reg|coarse_reg|result)' \
	  --domain 'row skew, a gate per row=u_array\.rows\[(\d+)\]\.skewed\.skew' \
	  --domain 'memory outputs, a gate per memory=(u_(?:weight_bank|act_bank|tile_store)\d)\.(?:output_reg|transport\[\d+\]\.data)' \
	  --domain 'nonempty vectors, a gate each=u_tile_store\.(nonempty\d)' \
	  > $(POWER_FOLDER)/groups.rst
	cat $(POWER_FOLDER)/groups.rst

# the table itself must pass, and a dropped instance, a word for a number
# and a short line must each fail
check-power-groups-faults:
	mkdir -p $(POWER_FOLDER)/faults
	python3 scripts/power_groups.py $(POWER_INSTANCES) --groups $(POWER_GROUPS) --report $(POWER_REPORT) \
	  --out $(POWER_FOLDER)/faults/unchanged_
	awk -F'\t' 'NR == 1 || $$6 + 0 < 1e-6 || dropped++' $(POWER_INSTANCES) > $(POWER_FOLDER)/faults/dropped.tsv
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$6 = "none" } 1' $(POWER_INSTANCES) > $(POWER_FOLDER)/faults/word.tsv
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { NF = 5 } 1' $(POWER_INSTANCES) > $(POWER_FOLDER)/faults/short.tsv
	@for fault in dropped word short; do \
	  if python3 scripts/power_groups.py $(POWER_FOLDER)/faults/$$fault.tsv --groups $(POWER_GROUPS) \
	       --report $(POWER_REPORT) --out $(POWER_FOLDER)/faults/$${fault}_ > /dev/null 2>&1; then \
	    echo "check-power-groups-faults: the $$fault table passed"; exit 1; \
	  fi; \
	  echo "$$fault: fails as it must"; \
	done
