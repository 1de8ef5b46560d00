TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis
GATESYN := gatesyn
SYNTH_CMD = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# placement and routing, through the stock flow's make
LAYPNR := /usr/local/bin/laypnr
export OPENROAD_EXE := $(LAYPNR)
export PNR_TOOL := laypnr
# laypnr's detailed_route cures antennas at its end, with repeaters where it
# sees fit; held to metal bridges it adds no cell, which a metal-only change
# needs
METAL_ROUTE_OPTIONS := -bridge_antennas

# simulation and equivalence
POPPY := poppy
EQCHECK := eqcheck
