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

# $(call simulate_strict,SOURCES,TOP,PLUSARGS,LOG): the first $error ends the
# run and the final blocks still run, so a testbench that prints its pass line
# only at its own end cannot pass a run in which a check of the RTL fired
simulate_strict = $(call simulate,--stop-after-errors 1 $(1),$(2),$(3),$(4))

# $(call simulate_random_start,SOURCES,TOP,PLUSARGS,LOG,MODULE,SEED): every
# register and memory word of MODULE starts at a known value drawn from SEED
# instead of unknown, and errors do not end the run
simulate_random_start = $(call simulate,--two-state=random:$(6) --two-state-module $(5) $(1),$(2),$(3),$(4))

# $(call simulation_errors,LOG,MARK): the errors reported in LOG after its
# first line that begins with MARK, one line each with the scope
simulation_errors = awk -v mark='$(2)' 'index($$0, mark) == 1 { on = 1 } on && /^ERROR: / { message = $$0; getline; print message " in " $$NF }' $(1)
