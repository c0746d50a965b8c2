# Metal-only change on the release 1.2 base layers

BUILD ?= build
ECO_LIST := eco/read_clears.txt
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE := $(BUILD)/eco_source
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_SYNTH := $(BUILD)/eco_synth/dongola.v
METAL := $(BUILD)/metal
METAL_PATCHED := $(METAL)/patch/dongola.odb
METAL_ROUTES := $(METAL)/route/routes.json
METAL_SPLICED := $(METAL)/splice/dongola.odb
METAL_FINAL := $(METAL)/final/dongola.odb
METAL_GDS := $(METAL)/final/dongola.gds
METAL_TIMING := $(METAL)/timing/passed
PYTHON_OPENROAD = THREADS=8 openroad -python -no_splash -exit -threads 8

# Run an OpenROAD Python stage and keep its log
# OpenROAD can end with 0 when its script stops, so a stage passes only on its own closing line.
define python_stage
$(PYTHON_OPENROAD) $(1) > $(2) 2>&1; grep -q "^$(basename $(notdir $(1))): PASS$$" $(2) || { tail -n 30 $(2); exit 1; }
endef

.PHONY: eco-source eco-synth metal metal-patch metal-route metal-splice metal-finish metal-timing clean-metal

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH)
metal-patch: $(METAL_PATCHED)
metal-route: $(METAL_ROUTES)
metal-splice: $(METAL_SPLICED)
metal-finish: $(METAL_GDS)
metal-timing: $(METAL_TIMING)
metal: $(METAL_GDS) $(METAL_TIMING)

# Copy the RTL and the model, and apply the change to the copy
# rtl/, tb/ and model/ stay release 1.2's, so that the base layers rebuild from them byte for byte.
$(ECO_DESIGN): design.json $(RTL_FILES) $(wildcard model/*.py) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"model/|"$(ECO_SOURCE)/model/|' design.json > $@

# Synthesize the changed RTL as the reference netlist
$(ECO_SYNTH): $(ECO_DESIGN) flow/synth.tcl flow/scan_flops.v
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(ECO_DESIGN))" YOSYS_MAX_THREADS=1 setarch $(shell uname -m) -R yosys -q -c flow/synth.tcl -l $(@D)/synth.log
	@grep -A3 "Chip area" $(@D)/stat.txt | head -4

# Connect the spares, time the new paths on placement estimates and check the floorplan before routing
$(METAL_PATCHED): $(FINAL) $(ECO_LIST) flow/metal_patch.py flow/metal_timing.tcl flow/incremental.tcl \
  scripts/check_floorplan.py $(SDC_FILE)
	mkdir -p $(@D) $(METAL)/timing_patch
	ECO_LIST=$(ECO_LIST) $(call python_stage,flow/metal_patch.py,$(@D)/patch.log)
	METAL_TIMING_STAGE=patch METAL_TIMING_DIR=$(METAL)/timing_patch $(PINNED_OPENROAD) \
	  -log $(METAL)/timing_patch/timing.log flow/metal_timing.tcl
	python3 scripts/check_floorplan.py $@ --floorplan $(FLOORPLAN)

# Route the changed nets with every other net held
$(METAL_ROUTES): $(METAL_PATCHED) flow/metal_route.py flow/setup.tcl
	mkdir -p $(@D)
	$(call python_stage,flow/metal_route.py,$(@D)/route.log)

# Splice the new wiring into the patched database
$(METAL_SPLICED): $(METAL_ROUTES) flow/metal_splice.py
	mkdir -p $(@D)
	$(call python_stage,flow/metal_splice.py,$(@D)/splice.log)

# Stream, seal and fill the changed database
# Fill is laid tile by tile from the shapes near each tile, so only tiles that the new wiring reaches can change.
$(METAL_GDS) $(METAL_FINAL) &: $(METAL_SPLICED) flow/finish.tcl flow/stream.py flow/fill.py
	mkdir -p $(@D)
	FINISH_DB=$(METAL_SPLICED) FINISH_DIR=$(@D) $(PINNED_OPENROAD) -log $(@D)/finish.log flow/finish.tcl

# Time the changed nets and hold the setup margin on the flow's own extraction
$(METAL_TIMING): $(METAL_SPLICED) flow/extract.tcl flow/metal_timing.tcl flow/final_timing.tcl flow/report.tcl \
  flow/incremental.tcl $(SDC_FILE)
	mkdir -p $(@D)
	EXTRACT_DB=$(METAL_SPLICED) EXTRACT_DIR=$(@D) $(PINNED_OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	METAL_TIMING_STAGE=routed METAL_TIMING_DIR=$(@D) $(PINNED_OPENROAD) -log $(@D)/metal_timing.log flow/metal_timing.tcl
	FINAL_TIMING_DB=$(METAL_SPLICED) FINAL_TIMING_DIR=$(@D) $(PINNED_OPENROAD) -log $(@D)/timing.log \
	  flow/final_timing.tcl
	touch $@

clean-metal:
	rm -rf $(ECO_SOURCE) $(BUILD)/eco_synth $(METAL)
