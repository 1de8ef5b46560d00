TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis
GATESYN := gatesyn
SYNTH_CMD = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# placement and routing, through the stock flow's make
LAYPNR := /usr/local/bin/laypnr
export OPENROAD_EXE := $(LAYPNR)
export PNR_TOOL := laypnr

# simulation and equivalence
POPPY := poppy
EQCHECK := eqcheck
