# Hand-off views

VIEWS := $(BUILD)/views
VIEWS_THREADS ?= 4
VIEW_MODES := func bist shift capture
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PYTHON_EXE ?= python3
READ_BACK = $(PYTHON_EXE) scripts/read_back_views.py $(VIEWS) --gds $(RELEASE_GDS)

VIEWS_OPENROAD = VIEWS_DB=$(RELEASE_DB) THREADS=$(VIEWS_THREADS) \
  openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

.PHONY: views read-back-views

# Build every view from the release database afresh, then read each one back
# The views name no database as a prerequisite, so that make never reruns a flow stage whose script has changed.
views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	cp $(RELEASE_GDS) $(VIEWS)/dongola.gds
	$(VIEWS_OPENROAD) -log $(VIEWS)/logs/views.log flow/views.tcl
	$(VIEWS_OPENROAD) -log $(VIEWS)/logs/spef.log flow/views_spef.tcl
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode $(VIEWS_OPENROAD) -log $(VIEWS)/logs/sdc_$$mode.log flow/views_sdc.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(VIEWS_OPENROAD) -log $(VIEWS)/logs/liberty_$$corner.log flow/views_liberty.tcl || exit 1; \
	done
	$(READ_BACK)

# Read the views back
read-back-views:
	$(READ_BACK)
