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

# settings of the router's repair that only this tool has, for the ECO stage
ECO_REPAIR_SETTINGS := $(TOOLS_DIR)/eco_repair.tcl
