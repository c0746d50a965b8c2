# Dongola flow

DESIGN_JSON ?= design.json
BUILD ?= build
THREADS ?= 6
CLOCK_PERIOD_NS ?= 8.51

MEMORIES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export BUILD THREADS MEMORIES CLOCK_PERIOD_NS
export SDC_FILE ?= constraints/dongola.sdc

SYNTH := $(BUILD)/synth/dongola.v
FLOORPLAN := $(BUILD)/floorplan/dongola.odb
GRID := $(BUILD)/grid/dongola.odb
PLACED := $(BUILD)/place/dongola.odb
SCANNED := $(BUILD)/scan/dongola.odb
CLOCKED := $(BUILD)/cts/dongola.odb
GLOBAL := $(BUILD)/global/dongola.odb
ROUTED := $(BUILD)/route/dongola.odb
REPAIRED := $(BUILD)/eco/dongola.odb
ELECTRICAL := $(BUILD)/eco_electrical/dongola.odb
LAST_REPAIR := $(BUILD)/eco_final/dongola.odb
FINAL := $(BUILD)/final/dongola.odb
GDS := $(BUILD)/final/dongola.gds
FINAL_TIMING := $(BUILD)/final_timing/passed

# Pin the thread count of every stage
# A stage's result can depend on its thread count, so each runs on a fixed count whatever THREADS says: 6 up to
# placement and 8 after it, as in the passes that closed. Synthesis runs on one thread, and with address space
# randomization off, because Yosys numbered some of the channel manager's and sample buffer's nets differently from
# one run to the next with it on (five runs of one commit gave four netlists). The numbering still followed the
# environment's size and the checkout's path with it off, which flow/synth.tcl now sorts away.
OPENROAD = THREADS=6 openroad -no_init -no_splash -exit -threads 6
PINNED_OPENROAD = THREADS=8 openroad -no_init -no_splash -exit -threads 8

.PHONY: synth floorplan grid place check early picture clean-flow scan cts global route eco eco-electrical eco-final finish check-final \
  routed-picture signoff final-timing stage-checksums

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
grid: $(GRID)
place: $(PLACED)
scan: $(SCANNED)
cts: $(CLOCKED)
global: $(GLOBAL)
route: $(ROUTED)
eco: $(REPAIRED)
eco-electrical: $(ELECTRICAL)
eco-final: $(LAST_REPAIR)
finish: $(GDS)

$(SYNTH): $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/scan_flops.v
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" YOSYS_MAX_THREADS=1 setarch $(shell uname -m) -R \
	  yosys -q -c flow/synth.tcl -l $(@D)/synth.log
	@grep -A3 "Chip area" $(@D)/stat.txt | head -4

$(FLOORPLAN): $(SYNTH) flow/setup.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

$(GRID): $(FLOORPLAN) flow/grid.tcl
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/grid.log flow/grid.tcl

$(PLACED): $(GRID) flow/place.tcl flow/port_registers.tcl $(SDC_FILE)
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/place.log flow/place.tcl

$(SCANNED): $(PLACED) flow/scan.tcl flow/spares.tcl
	mkdir -p $(@D)
	$(PINNED_OPENROAD) -log $(@D)/scan.log flow/scan.tcl
	$(PINNED_OPENROAD) -log $(@D)/spares.log flow/spares.tcl

$(CLOCKED): $(SCANNED) flow/cts.tcl flow/gate_placement.tcl flow/macro_clock.tcl flow/clock_balance.tcl flow/report.tcl
	mkdir -p $(@D)
	$(PINNED_OPENROAD) -log $(@D)/cts.log flow/cts.tcl

$(GLOBAL): $(CLOCKED) flow/global_route.tcl flow/report.tcl
	mkdir -p $(@D)
	$(PINNED_OPENROAD) -log $(@D)/global.log flow/global_route.tcl

$(ROUTED): $(GLOBAL) flow/route.tcl flow/incremental.tcl flow/report.tcl
	mkdir -p $(@D)
	$(PINNED_OPENROAD) -log $(@D)/route.log flow/route.tcl

$(REPAIRED): $(ROUTED) flow/extract.tcl flow/eco.tcl flow/incremental.tcl flow/reset_tree.tcl flow/report.tcl \
  flow/clock_balance.tcl flow/test_clock.tcl flow/clock_repeat.tcl flow/lockup.tcl flow/macro_clock.tcl $(SDC_FILE)
	mkdir -p $(@D)
	EXTRACT_DB=$(ROUTED) EXTRACT_DIR=$(@D) $(PINNED_OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	$(PINNED_OPENROAD) -log $(@D)/eco.log flow/eco.tcl

$(ELECTRICAL): $(REPAIRED) flow/extract.tcl flow/eco_electrical.tcl flow/incremental.tcl flow/report.tcl \
  flow/clock_balance.tcl flow/test_clock.tcl flow/electrical.tcl flow/clock_repeat.tcl $(SDC_FILE)
	mkdir -p $(@D)
	EXTRACT_DB=$(REPAIRED) EXTRACT_DIR=$(@D) $(PINNED_OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	$(PINNED_OPENROAD) -log $(@D)/eco.log flow/eco_electrical.tcl

$(LAST_REPAIR): $(ELECTRICAL) flow/extract.tcl flow/eco_final.tcl flow/incremental.tcl flow/report.tcl flow/electrical.tcl \
  $(SDC_FILE)
	mkdir -p $(@D)
	EXTRACT_DB=$(ELECTRICAL) EXTRACT_DIR=$(@D) $(PINNED_OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	$(PINNED_OPENROAD) -log $(@D)/eco.log flow/eco_final.tcl

$(GDS) $(FINAL) &: $(LAST_REPAIR) flow/finish.tcl flow/stream.py flow/fill.py
	mkdir -p $(@D)
	$(PINNED_OPENROAD) -log $(@D)/finish.log flow/finish.tcl

# Time the last repair's wires in the flow's own extraction and hold the setup margin
final-timing: $(FINAL_TIMING)

$(FINAL_TIMING): $(LAST_REPAIR) flow/extract.tcl flow/final_timing.tcl flow/report.tcl flow/incremental.tcl $(SDC_FILE)
	mkdir -p $(@D)
	EXTRACT_DB=$(LAST_REPAIR) EXTRACT_DIR=$(@D) $(PINNED_OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	$(PINNED_OPENROAD) -log $(@D)/timing.log flow/final_timing.tcl
	touch $@

# Checksums of every stage's results, compared with those of the recorded run
# A stage that differs is reported and does not stop the build, since a rebuild elsewhere may differ; a comparison that
# cannot run fails.
stage-checksums: $(GDS)
	python3 scripts/stage_checksums.py --build $(BUILD) --out $(BUILD)/stage_checksums.csv
	python3 scripts/stage_checksums.py --build $(BUILD) --compare runs/stage_checksums.csv; test $$? -ne 2

routed-picture: $(FINAL)
	DEF=$(BUILD)/final/dongola.def PNG=$(BUILD)/final/dongola.png klayout -zz -r flow/picture.py

check-final: $(FINAL)
	python3 scripts/check_floorplan.py $(FINAL) --floorplan $(FLOORPLAN)

# Build the chip from an empty folder, sign it off and run the project's own scripts on its database. This takes hours.
signoff:
	$(MAKE) -f flow/Makefile clean-flow BUILD=build
	$(MAKE) -f flow/Makefile finish BUILD=build
	$(MAKE) -f flow/Makefile final-timing BUILD=build; status=$$?; \
	  $(MAKE) -f flow/Makefile stage-checksums BUILD=build || status=1; \
	  signoff run signoff/dongola.toml --out build/signoff/full --record || status=1; \
	  $(MAKE) -k own-checks BUILD=build || status=1; \
	  exit $$status

check: $(PLACED)
	python3 scripts/check_floorplan.py $(PLACED) --floorplan $(FLOORPLAN)

early: $(PLACED)
	signoff run signoff/dongola.toml --early $(PLACED)

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/place $(BUILD)/scan $(BUILD)/cts $(BUILD)/global \
	  $(BUILD)/route $(BUILD)/eco $(BUILD)/eco_electrical $(BUILD)/eco_final $(BUILD)/final $(BUILD)/final_timing

picture: $(PLACED)
	echo "read_db $(PLACED)" > $(BUILD)/place/def.tcl
	echo "write_def $(BUILD)/place/dongola.def" >> $(BUILD)/place/def.tcl
	$(OPENROAD) $(BUILD)/place/def.tcl
	DEF=$(BUILD)/place/dongola.def PNG=$(BUILD)/place/dongola.png klayout -zz -r flow/picture.py
