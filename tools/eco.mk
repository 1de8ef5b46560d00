# settings of the router's repair that only this tool has, for the ECO stage
ECO_REPAIR_SETTINGS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/eco_repair.tcl
