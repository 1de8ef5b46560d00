# four-state runs of the testbench in poppy

# the runs of design.json, each with its plusargs; BENCH_TESTS narrows them by name
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(run.replace(' ', '@') for run in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_TESTS ?=
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 5.88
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
	for run in $(BENCH_RUNS); do \
	  arguments="$${run//@/ }"; \
	  test=$$(echo "$$arguments" | sed 's/.*+test=\([a-z_]*\).*/\1/'); \
	  if [ -n "$(BENCH_TESTS)" ] && ! echo " $(BENCH_TESTS) " | grep -q " $$test "; then continue; fi; \
	  case "$$arguments" in *+seed=*) ;; *) arguments="$$arguments +seed=$(BENCH_SEED)";; esac; \
	  name=$$(echo "$$arguments" | sed 's/+test=//; s/ +seed=/_seed/; s/ .*//'); \
	  log=$(BENCH_SIM_FOLDER)/$$name.log; \
	  poppy sim -f $(BENCH_SIM_FOLDER)/files.f --top tanzanite_tb $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -v '^\s*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "$$name: pass"; \
	  else \
	    echo "$$name: FAIL (exit $$code) $$(grep -m 1 'BENCH FAIL' $$log)"; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }
