# the simulator of the scan and four-state checks in scripts/test.mk: four
# states, every register and memory from X, and netlists with zero delay

SIM_THREADS ?= 4
SIM_TIMEOUT ?= 600

# $(call simulate,SOURCES,TOP,PLUSARGS,LOG), with the kit's models from SIM_MODELS
simulate = timeout $(SIM_TIMEOUT) $(POPPY) sim -DFUNCTIONAL $(addprefix -v ,$(SIM_MODELS)) $(1) \
	--top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(4) 2>&1

# the cells' timing checks mean nothing in a netlist without delays, and
# leaving out their specify blocks takes about a third off the scan run
simulate_netlist = $(call simulate,-nospecify $(1),$(2),$(3),$(4))
