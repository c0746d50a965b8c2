# Hand-off tables

BUILD ?= build
PAD_ORDER ?= doc/pad_order.rst

.PHONY: pad-order

# Pad order from the final database
# The database is not a prerequisite, so that reading another build's results never starts the flow.
pad-order:
	python3 scripts/pad_order.py $(BUILD)/final/dongola.odb --out $(PAD_ORDER)

# Power and IR tables from a finished build
POWER_SIGNOFF ?= $(BUILD)/signoff/full
POWER_OUT ?= $(BUILD)/power
POWER_DOC ?= doc/power.rst
HANDOFF_RUN ?=

.PHONY: power-tables
power-tables:
	python3 scripts/power_tables.py --signoff $(POWER_SIGNOFF) --power $(POWER_OUT) --doc $(POWER_DOC) $(if $(HANDOFF_RUN),--run "$(HANDOFF_RUN)")
