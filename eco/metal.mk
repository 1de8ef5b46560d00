# Metal-only changes on the routed release database. The base fingerprint
# tells the layout that went to the chip, and the stage refuses any other start.

BASE_FINGERPRINT := flow/base_fingerprint
BASE_DATABASE ?= $(RESULTS)/6_final.odb
BASE_GDS ?= $(RESULTS)/6_final.gds
BASE_WORK := $(CHECK_FOLDER)/base
KIT_LAYER_TABLE = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
base_instances = FINGERPRINT_DATABASE=$(1) FINGERPRINT_WORK=$(2) $(OPENROAD_RUN) scripts/base_fingerprint.tcl
base_layers = python3 scripts/base_layers.py --gds $(1) --layers $(KIT_LAYER_TABLE)
project_path = $(patsubst $(CURDIR)/%,%,$(abspath $(1)))

.PHONY: base-fingerprint check-base

# The fingerprint is a generated file, kept in the repository for the release
# whose layout went to the chip. RUN names that layout's run. The instance
# list stays in build/base, where check-base finds it to name a difference.
base-fingerprint:
	test -n "$(RUN)" || { echo "name the layout's run: make base-fingerprint RUN=r62"; exit 1; }
	test -f $(BASE_DATABASE)
	test -f $(BASE_GDS)
	rm -rf $(BASE_WORK)
	mkdir -p $(BASE_WORK)
	FINGERPRINT_WRITE=$(BASE_WORK)/instances.part $(call base_instances,$(BASE_DATABASE),$(BASE_WORK))
	$(call base_layers,$(BASE_GDS)) --write $(BASE_WORK)/layers.part
	{ echo "# written by make base-fingerprint from the layout of run $(RUN); do not edit"; \
	  echo "database $(call project_path,$(BASE_DATABASE))"; \
	  echo "gds $(call project_path,$(BASE_GDS))"; \
	  cat $(BASE_WORK)/instances.part $(BASE_WORK)/layers.part; } > $(BASE_FINGERPRINT)

# a database and GDS against the committed fingerprint
check-base:
	mkdir -p $(BASE_WORK)/check
	status=0; \
	FINGERPRINT_CHECK=$(BASE_FINGERPRINT) FINGERPRINT_REFERENCE=$(BASE_WORK)/instances \
	  $(call base_instances,$(BASE_DATABASE),$(BASE_WORK)/check) 2>&1 | tee $(BASE_WORK)/check/instances.log || status=1; \
	grep -q '^pass  base instances: ' $(BASE_WORK)/check/instances.log || status=1; \
	$(call base_layers,$(BASE_GDS)) --check $(BASE_FINGERPRINT) 2>&1 | tee $(BASE_WORK)/check/layers.log || status=1; \
	grep -q '^pass  base layers: ' $(BASE_WORK)/check/layers.log || status=1; \
	exit $$status
