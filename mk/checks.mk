# Own sign-off checks

BUILD ?= build
CHECKS := $(BUILD)/checks

# Release inputs
# The defaults are the base flow's final database and its sign-off run. A metal-only release sets all four, because
# its database, stream, sign-off run and configuration all differ from the base flow's.
RELEASE_DB ?= $(BUILD)/final/dongola.odb
RELEASE_GDS ?= $(BUILD)/final/dongola.gds
RELEASE_SIGNOFF ?= $(BUILD)/signoff/full
RELEASE_CONFIG ?= signoff/dongola.toml

# Release database, or a Verilog netlist
CHECK_NETLIST ?= $(RELEASE_DB)
SCAN_NETLIST ?= $(CHECK_NETLIST)
RESET_NETLIST ?= $(CHECK_NETLIST)
GATING_NETLIST ?= $(CHECK_NETLIST)
POWER_OUT ?= $(BUILD)/power
CHECK_THREADS ?= 3

.PHONY: own-checks scan-shift reset-xcheck clock-gating power-ratios floorplan-final clock-tree band-report

own-checks: scan-shift reset-xcheck clock-gating power-ratios floorplan-final clock-tree band-report

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --build $(CHECKS)/scan

reset-xcheck:
	python3 scripts/reset_xcheck.py $(RESET_NETLIST) --build $(CHECKS)/reset

clock-gating:
	python3 scripts/clock_gating.py $(GATING_NETLIST) --build $(CHECKS)/gating

# Power reads the database that RELEASE_CONFIG names, not CHECK_NETLIST
power-ratios:
	python3 scripts/power_ratios.py --config $(RELEASE_CONFIG) --out $(POWER_OUT) --threads $(CHECK_THREADS)

# Floorplan, scan and layer targets on the routed database
floorplan-final:
	python3 scripts/check_floorplan.py $(CHECK_NETLIST) --floorplan $(BUILD)/floorplan/dongola.odb

# Clock tree by corner and gate level, with the clock share of the release sign-off's power
# CLOCK_TREE_OPTIONS=--placement judges a database before routing on estimated wires
clock-tree:
	python3 scripts/clock_tree.py $(CHECK_NETLIST) --signoff $(RELEASE_SIGNOFF) \
	  --build $(CHECKS)/clock_tree --threads 4 $(CLOCK_TREE_OPTIONS)

# Logic density of each band and hold buffers on memory inputs
band-report:
	python3 scripts/band_report.py $(CHECK_NETLIST) --build $(CHECKS)/bands

# Clock path from the clk pad, cell by cell, for the earliest and latest register of each gate level and a memory of
# each kind, on the clock tree stage's estimate
CLOCK_PATHS_DB ?= $(BUILD)/cts/dongola.odb
CLOCK_PATHS_NAME ?= $(CLOCK_PATHS_DB)

.PHONY: clock-paths
clock-paths:
	mkdir -p $(CHECKS)/clock_paths
	CLOCK_PATHS_DB=$(CLOCK_PATHS_DB) CLOCK_PATHS_OUT=$(CHECKS)/clock_paths/paths.tsv CLOCK_PATHS_NAME="$(CLOCK_PATHS_NAME)" \
	  FLOW_DIR=flow THREADS=4 openroad -no_init -no_splash -exit -threads 4 -log $(CHECKS)/clock_paths/paths.log \
	  scripts/clock_paths.tcl
