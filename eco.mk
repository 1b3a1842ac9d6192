# Spume-MSD release 1.1: the stream-end ECO on the routed database of release 1.0

ECO_NAME := stream_flush
ECO_DIR := eco/$(ECO_NAME)
FLUSH ?= build/$(DESIGN)_flush
FLUSH_SRC := $(FLUSH)/src
FLUSH_CONFIG := signoff/$(DESIGN)_flush.toml
# The RTL patch can be left out, which gives the 1.0 RTL with the 1.1 tests.
ECO_RTL_PATCH ?= $(ECO_DIR)/rtl.patch
ECO_TEST_PATCH ?= $(ECO_DIR)/tests.patch
FLUSH_COPY := rtl tb model tests/units tests/xcheck tests/scan design.json

.PHONY: flush-src flush-synth flush-patch flush-final flush-views flush-signoff flush-bench \
  flush-check-floorplan flush-scan-shift flush-xcheck flush-units flush-port-timing flush-pin-edges \
  flush-cases check-flush-cases flush-picture eco-timing

# Patched copy of the sources
$(FLUSH)/src.sha: FORCE
	$(call stamp,$(shell find $(FLUSH_COPY) -type f -not -path '*__pycache__*' | sort) $(ECO_RTL_PATCH) $(ECO_TEST_PATCH) scripts/eco_copy.py,rtl=$(ECO_RTL_PATCH))

$(FLUSH_SRC)/design.json: $(FLUSH)/src.sha
	@echo "Patch a copy of the sources"
	rm -rf $(FLUSH_SRC)
	mkdir -p $(FLUSH_SRC)
	cp -r --parents $(FLUSH_COPY) $(FLUSH_SRC)
	$(if $(ECO_RTL_PATCH),patch -s -p1 -d $(FLUSH_SRC) < $(ECO_RTL_PATCH))
	patch -s -p1 -d $(FLUSH_SRC) < $(ECO_TEST_PATCH)
	python3 scripts/eco_copy.py $(FLUSH_SRC)

flush-src: $(FLUSH_SRC)/design.json

FLUSH_RTL_LIST := $(FLUSH_SRC)/files.f
FLUSH_RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(FLUSH_RTL_LIST))

# Synthesis of the patched RTL
$(FLUSH)/synth/inputs.sha: $(FLUSH_SRC)/design.json FORCE
	$(call stamp,$(FLUSH_RTL_LIST) $(FLUSH_RTL_FILES) tools/synth.tcl constraints/$(DESIGN)_func.sdc,LANES=$(LANES))

$(FLUSH)/synth/$(DESIGN).v: $(FLUSH)/synth/inputs.sha
	@mkdir -p $(@D)/reports $(@D)/logs
	@echo "Synthesis of the patched RTL at LANES = $(LANES)"
	$(call synthesize,$(FLUSH_RTL_LIST),$(LANES),0,$@.tmp,$(@D)/reports/flat_$(LANES).rpt,$(@D)/logs/synth.log)
	@mv $@.tmp $@
	@cat $(@D)/reports/flat_$(LANES).rpt

flush-synth: $(FLUSH)/synth/$(DESIGN).v

# Patch of the layout: the changed cones, and the cells they free
ECO_LIBERTY := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,$(MEMORIES),$(KIT)/libs.ref/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)

$(FLUSH)/patch/eco_patch.tcl: $(FLUSH)/synth/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).odb scripts/eco_patch.py
	@mkdir -p $(@D)
	@echo "Compute the layout patch"
	python3 scripts/eco_patch.py --new $(FLUSH)/synth/$(DESIGN).v \
	  --layout $(BUILD)/final/$(DESIGN).v $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	  --tcl $@.tmp --report $(@D)/eco_patch.rpt
	@mv $@.tmp $@

flush-patch: $(FLUSH)/patch/eco_patch.tcl

# Functional ECO on the final database of release 1.0
$(FLUSH)/functional/$(DESIGN).odb: $(FLUSH)/patch/eco_patch.tcl $(BUILD)/final/$(DESIGN).odb flow/functional_eco.tcl flow/eco_common.tcl flow/spef.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)/reports
	@echo "Stage functional ECO"
	ECO_PATCH=$< STAGE_IN=$(BUILD)/final/$(DESIGN).odb STAGE_OUT=$@ REPORTS=$(@D)/reports \
	  $(call run_layout,flow/functional_eco.tcl,$(@D)/functional.log)

# Fill and final checks, by the flow's own stage
# The functional stage repairs timing itself, with every 1.0 cell held, so the flow's timing
# ECO stage, which may resize and move any cell, is not run on 1.1.
$(FLUSH)/final/$(DESIGN).odb: $(FLUSH)/functional/$(DESIGN).odb $(BUILD)/slices/reports/slices.tsv flow/finish.tcl flow/spef.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)/reports
	@echo "Stage final of 1.1"
	STAGE_IN=$< STAGE_OUT=$@ REPORTS=$(@D)/reports SLICE_MAP=$(BUILD)/slices/reports/slices.tsv \
	  $(call run_layout,flow/finish.tcl,$(@D)/final.log)

$(FLUSH)/final/$(DESIGN).gds: $(FLUSH)/final/$(DESIGN).odb flow/stream_gds.py
	@echo "Stream the GDS of 1.1"
	$(call stream_gds,$(FLUSH)/final/$(DESIGN).def,$(LAYOUT_LEFS),$(LAYOUT_GDS),$(LAYER_MAP),$@.tmp,$(FLUSH)/final/gds.log)
	@mv $@.tmp $@

flush-final: $(FLUSH)/final/$(DESIGN).gds

# Hand-off views of 1.1
FLUSH_VIEWS := $(FLUSH)/views

$(FLUSH_VIEWS)/$(DESIGN)_%.lib: $(FLUSH)/final/$(DESIGN).odb flow/views.tcl flow/spef.tcl constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	@echo "Views of 1.1 at the $* corner"
	STAGE_IN=$< VIEWS=$(@D) VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

$(FLUSH_VIEWS)/$(DESIGN)_%.sdc: $(FLUSH)/final/$(DESIGN).odb flow/mode_sdc.tcl constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	STAGE_IN=$< VIEWS=$(@D) VIEW_MODE=$* $(call run_layout,flow/mode_sdc.tcl,$(@D)/sdc_$*.log)

flush-views: $(FLUSH_VIEWS)/$(DESIGN)_slow.lib $(FLUSH_VIEWS)/$(DESIGN)_fast.lib \
  $(FLUSH_VIEWS)/$(DESIGN)_func.sdc $(FLUSH_VIEWS)/$(DESIGN)_shift.sdc $(FLUSH)/final/$(DESIGN).gds

# The project's own checks on the 1.1 layout and the patched sources
flush-check-floorplan: $(FLUSH)/functional/$(DESIGN).odb
	FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb STAGE_IN=$< SLICE_MAP=$(BUILD)/slices/reports/slices.tsv \
	  $(call run_layout,scripts/check_floorplan.tcl,$(FLUSH)/check_floorplan.log)

flush-scan-shift: $(FLUSH)/final/$(DESIGN).odb
	$(call scan_shift,$(FLUSH)/final/$(DESIGN).v,$(FLUSH)/functional/reports/scan_chains.rpt,$(FLUSH_SRC)/tests/scan/$(DESIGN)_scan_tb.sv,$(FLUSH)/checks)

flush-xcheck: $(FLUSH_SRC)/design.json
	$(call xcheck_run,$(FLUSH_RTL_FILES),$(FLUSH_SRC)/tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(FLUSH)/checks)

flush-units: $(FLUSH_SRC)/design.json
	$(call unit_benches,$(FLUSH_RTL_FILES),$(FLUSH_SRC)/tests/units,$(FLUSH)/checks/units)

flush-port-timing: $(FLUSH_VIEWS)/$(DESIGN)_slow.lib $(FLUSH_VIEWS)/$(DESIGN)_fast.lib scripts/port_timing.py
	$(call port_timing,$(FLUSH_VIEWS),$(FLUSH)/checks)

flush-pin-edges: $(FLUSH_VIEWS)/$(DESIGN)_slow.lib scripts/pin_edges.py
	$(call pin_edges,$(FLUSH_VIEWS),$(FLUSH)/checks)

# Cases of the new runs, written by the patched generator into tests/cases
FLUSH_CASES := stream_end

flush-cases: $(FLUSH_SRC)/design.json
	cd $(FLUSH_SRC) && python3 model/gen_cases.py --out $(CURDIR)/tests/cases --only $(FLUSH_CASES)

check-flush-cases: $(FLUSH_SRC)/design.json
	@rm -rf $(FLUSH)/checks/cases
	@mkdir -p $(FLUSH)/checks/cases
	@cd $(FLUSH_SRC) && python3 model/gen_cases.py --out $(CURDIR)/$(FLUSH)/checks/cases --only $(FLUSH_CASES) > /dev/null
	@for case in $(FLUSH_CASES); do \
	  if diff -r $(FLUSH)/checks/cases/$$case tests/cases/$$case > /dev/null; then \
	    echo "check-flush-cases: PASS, tests/cases/$$case matches the patched generator"; \
	  else \
	    echo "check-flush-cases: FAIL, tests/cases/$$case is stale; run make flush-cases"; exit 1; \
	  fi; \
	done

# Bench, coverage and mutants of the patched copy
flush-bench: $(FLUSH_SRC)/design.json
	$(SIGNOFF) run $(FLUSH_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(FLUSH)/checks/function

# Full sign-off of 1.1, after the project's own checks on its layout
FLUSH_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_flush

flush-signoff: flush-views flush-check-floorplan flush-scan-shift flush-xcheck flush-units flush-port-timing flush-pin-edges
	$(SIGNOFF) run $(FLUSH_CONFIG) -j $(THREADS) --out $(FLUSH_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Picture of the 1.1 layout with the cells that the ECO added marked
runs/spume_msd_flush_layout.png: $(FLUSH)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	LAYOUT_DEF=$(FLUSH)/final/$(DESIGN).def IMAGE=$(FLUSH)/final/picture \
	  $(call draw_layout,flow/picture.tcl,$(FLUSH)/final/picture.log)
	$(PYTHON_EXE) flow/picture.py --width 900 --mark $(FLUSH)/functional/reports/added_cells.txt \
	  $(FLUSH)/final/picture.tsv $@

flush-picture: runs/spume_msd_flush_layout.png

# Worst setup and hold of 1.0 and 1.1 by mode and corner, from the two sign-off runs of make signoff
ECO_TIMING_SOURCE ?= From the sign-off runs of make signoff.

eco-timing:
	python3 scripts/timing_compare.py --before $(SIGNOFF_OUT) --after $(FLUSH_SIGNOFF_OUT) \
	  --title "Worst slack of release 1.0 (before) and 1.1 (after) by mode and corner" \
	  --source "$(ECO_TIMING_SOURCE)" --out runs/10_stream_end_timing.rst
