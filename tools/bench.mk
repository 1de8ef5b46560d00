# four-state runs of the testbench in poppy

BENCH_TESTS ?= workload short_empty sparse config_in_event backpressure idle_gap config_between protocol_errors reset long_events
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 6.45
BENCH_SIM_FOLDER ?= build/bench-sim

PDK_ROOT ?= /opt/pdk
bench_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
bench_kit_models = \
	$(bench_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(bench_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(bench_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(bench_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench-sim
bench-sim:
	mkdir -p $(BENCH_SIM_FOLDER)
	printf '%s\n' -DFUNCTIONAL $(addprefix -v ,$(bench_kit_models)) $(wildcard rtl/*.v) tb/tanzanite_tb.sv > $(BENCH_SIM_FOLDER)/files.f
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_SIM_FOLDER)/$$test.log; \
	  poppy sim -f $(BENCH_SIM_FOLDER)/files.f --top tanzanite_tb +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -v '^\s*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL (exit $$code) $$(grep -m 1 'BENCH FAIL' $$log)"; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }
