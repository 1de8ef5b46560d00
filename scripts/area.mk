# standard-cell area of one database by cell kind, unit and register group.
# AREA_DATABASE names the database, or AREA_NETLIST a netlist read with the
# kit's LEF; the tables and the cell list go to AREA_OUT
AREA_DATABASE ?= $(RESULTS)/2_floorplan.odb
AREA_NETLIST ?=
AREA_SOURCE = $(if $(AREA_NETLIST),$(AREA_NETLIST),$(AREA_DATABASE))
AREA_OUT ?= $(BUILD)/area/$(basename $(notdir $(AREA_SOURCE)))
AREA_INPUT = $(if $(AREA_NETLIST),AREA_NETLIST=$(AREA_NETLIST) AREA_LEFS="$(LEFS)" AREA_TOP=$(DESIGN_NAME),AREA_DATABASE=$(AREA_DATABASE))
AREA_BY_KIND = $(OPENROAD_RUN) scripts/area_by_kind.tcl

.PHONY: area-by-kind check-area-faults
area-by-kind:
	test -f $(AREA_SOURCE)
	mkdir -p $(AREA_OUT)
	$(AREA_INPUT) AREA_CELLS=$(AREA_OUT)/cells.tsv $(AREA_BY_KIND) 2>&1 | tee $(AREA_OUT)/kinds.txt
	python3 scripts/area_groups.py $(AREA_OUT)/cells.tsv | tee $(AREA_OUT)/groups.txt

# the same on a copy of the database with one synthesis cell renamed out of
# every known pattern and one cell of a master with no kind must fail and name
# both
AREA_FAULTS := $(CHECK_FOLDER)/area-faults
check-area-faults:
	test -f $(AREA_DATABASE)
	mkdir -p $(AREA_FAULTS)
	SPOIL_DATABASE=$(AREA_DATABASE) SPOIL_OUTPUT=$(AREA_FAULTS)/spoiled.odb $(OPENROAD_RUN) scripts/spoil_names.tcl
	! AREA_DATABASE=$(AREA_FAULTS)/spoiled.odb $(AREA_BY_KIND) 2>&1 | tee $(AREA_FAULTS)/kinds.txt
	grep -q '^unclassified: stray_cell (' $(AREA_FAULTS)/kinds.txt
	grep -q '^unclassified: stray_master (sg13g2_sighold)' $(AREA_FAULTS)/kinds.txt
	grep -q '^FAIL  unclassified: 2 cells$$' $(AREA_FAULTS)/kinds.txt
	rm $(AREA_FAULTS)/spoiled.odb
