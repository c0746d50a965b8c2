# Hand-off tables

BUILD ?= build
PAD_ORDER ?= doc/pad_order.rst

.PHONY: pad-order

# Pad order from the release database
# The database is not a prerequisite, so that reading another build's results never starts the flow.
pad-order:
	python3 scripts/pad_order.py $(RELEASE_DB) --out $(PAD_ORDER)

# Spare cell map from the release database
# As for the pad order, nothing in the build is a prerequisite.
SPARE_MAP ?= doc/spare_map.rst
SPARE_MAP_DB ?= $(RELEASE_DB)

.PHONY: spare-map
spare-map:
	python3 scripts/spare_map.py $(SPARE_MAP_DB) --out $(SPARE_MAP)

# Message port timing from sign-off's inputs
# As for the pad order, nothing in the build is a prerequisite.
MESSAGE_TIMING ?= doc/message_timing.rst
MESSAGE_THREADS ?= 4

.PHONY: message-timing
message-timing:
	python3 scripts/message_timing.py --build $(BUILD) --database $(RELEASE_DB) --signoff $(RELEASE_SIGNOFF) \
	  --out $(MESSAGE_TIMING) --threads $(MESSAGE_THREADS)

# Power and IR tables from a finished build
POWER_SIGNOFF ?= $(RELEASE_SIGNOFF)
POWER_OUT ?= $(BUILD)/power
POWER_DOC ?= doc/power.rst
HANDOFF_RUN ?=

.PHONY: power-tables
power-tables:
	python3 scripts/power_tables.py --signoff $(POWER_SIGNOFF) --power $(POWER_OUT) --doc $(POWER_DOC) $(if $(HANDOFF_RUN),--run "$(HANDOFF_RUN)")

# Masks that differ between two releases' GDS
# As for the pad order, nothing in the build is a prerequisite.
BASE_GDS ?=
ECO_GDS ?=
CHANGED_MASKS ?= doc/changed_masks.rst
MASKS_RUN ?=

.PHONY: changed-masks
changed-masks:
	$(if $(and $(BASE_GDS),$(ECO_GDS)),,$(error changed-masks needs BASE_GDS and ECO_GDS))
	$(PYTHON_EXE) scripts/changed_masks.py $(BASE_GDS) $(ECO_GDS) --out $(CHANGED_MASKS) $(if $(MASKS_RUN),--run "$(MASKS_RUN)")
