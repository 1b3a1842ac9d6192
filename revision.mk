# Spume-MSD release 1.3: the revision field, a metal-only fix on the routed database of release 1.2

REVISION ?= build/$(DESIGN)_revision
REVISION_SRC := $(REVISION)/src
REVISION_CONFIG := signoff/$(DESIGN)_revision.toml
REVISION_DIR := eco/revision
# The RTL patch can be left out, which gives the 1.2 RTL with the 1.3 tests.
REVISION_RTL_PATCH ?= $(REVISION_DIR)/rtl.patch
REVISION_TEST_PATCH ?= $(REVISION_DIR)/tests.patch

.PHONY: revision-src revision-cases check-revision-cases revision-bench

# Patched copy of the sources: the stream end, the status clear, then the revision field
$(REVISION)/src.sha: FORCE
	$(call stamp,$(shell find $(FLUSH_COPY) -type f -not -path '*__pycache__*' | sort) $(ECO_RTL_PATCH) $(ECO_TEST_PATCH) \
	  $(CLEAR_RTL_PATCH) $(CLEAR_TEST_PATCH) $(REVISION_RTL_PATCH) $(REVISION_TEST_PATCH) scripts/eco_copy.py,rtl=$(REVISION_RTL_PATCH))

$(REVISION_SRC)/design.json: $(REVISION)/src.sha
	@echo "Patch a copy of the sources for 1.3"
	rm -rf $(REVISION_SRC)
	mkdir -p $(REVISION_SRC)
	cp -r --parents $(FLUSH_COPY) $(REVISION_SRC)
	patch -s -p1 -d $(REVISION_SRC) < $(ECO_RTL_PATCH)
	patch -s -p1 -d $(REVISION_SRC) < $(ECO_TEST_PATCH)
	patch -s -p1 -d $(REVISION_SRC) < $(CLEAR_RTL_PATCH)
	patch -s -p1 -d $(REVISION_SRC) < $(CLEAR_TEST_PATCH)
	$(if $(REVISION_RTL_PATCH),patch -s -p1 -d $(REVISION_SRC) < $(REVISION_RTL_PATCH))
	patch -s -p1 -d $(REVISION_SRC) < $(REVISION_TEST_PATCH)
	python3 scripts/eco_copy.py $(REVISION_SRC)

revision-src: $(REVISION_SRC)/design.json

# Cases of 1.3, written by the 1.3 generator into a folder of their own
# Both read CAPABILITY, and core_reset adds commits around a core reset. The core_reset and
# axil runs of 1.3 read them there, because 1.0 to 1.2 read 0x0000_0104 from tests/cases.
REVISION_CASES := core_reset axil
REVISION_CASE_DIR := tests/cases/revision

revision-cases: $(REVISION_SRC)/design.json
	cd $(REVISION_SRC) && python3 model/gen_cases.py --out $(CURDIR)/$(REVISION_CASE_DIR) --only $(REVISION_CASES)

check-revision-cases: $(REVISION_SRC)/design.json
	@rm -rf $(REVISION)/checks/cases
	@mkdir -p $(REVISION)/checks/cases
	@cd $(REVISION_SRC) && python3 model/gen_cases.py --out $(abspath $(REVISION))/checks/cases --only $(REVISION_CASES) > /dev/null
	@for case in $(REVISION_CASES); do \
	  if diff -r $(REVISION)/checks/cases/$$case $(REVISION_CASE_DIR)/$$case > /dev/null; then \
	    echo "check-revision-cases: PASS, $(REVISION_CASE_DIR)/$$case matches the 1.3 generator"; \
	  else \
	    echo "check-revision-cases: FAIL, $(REVISION_CASE_DIR)/$$case is stale; run make revision-cases"; exit 1; \
	  fi; \
	done

# Bench, coverage and mutants of the patched copy
revision-bench: $(REVISION_SRC)/design.json
	$(SIGNOFF) run $(REVISION_CONFIG) -D revision=$(REVISION) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(REVISION)/checks/function

# Layout of 1.3

REVISION_RTL_LIST := $(REVISION_SRC)/files.f
REVISION_RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(REVISION_RTL_LIST))
REVISION_PLAN := $(REVISION_DIR)/metal_fix.tsv
REVISION_VIEWS := $(REVISION)/views

.PHONY: revision-synth revision-connect revision-time revision-final revision-views revision-signoff \
  revision-check-floorplan revision-scan-shift revision-xcheck revision-units revision-port-timing \
  revision-pin-edges revision-report revision-layers revision-picture revision-timing check-revision-report

# Synthesis of the patched RTL, which the sign-off's equivalence check compares the layout with
$(REVISION)/synth/inputs.sha: $(REVISION_SRC)/design.json FORCE
	$(call stamp,$(REVISION_RTL_LIST) $(REVISION_RTL_FILES) tools/synth.tcl constraints/$(DESIGN)_func.sdc,LANES=$(LANES))

$(REVISION)/synth/$(DESIGN).v: $(REVISION)/synth/inputs.sha
	@mkdir -p $(@D)/reports $(@D)/logs
	@echo "Synthesis of the 1.3 RTL at LANES = $(LANES)"
	$(call synthesize,$(REVISION_RTL_LIST),$(LANES),0,$@.tmp,$(@D)/reports/flat_$(LANES).rpt,$(@D)/logs/synth.log)
	@mv $@.tmp $@

revision-synth: $(REVISION)/synth/$(DESIGN).v

# Spare connections of the plan on the final database of 1.2
$(REVISION)/connect/inputs.sha: FORCE
	$(call stamp,$(REVISION_PLAN) $(SPARES)/final/$(DESIGN).odb flow/revision_connect.tcl flow/eco_common.tcl $(LAYOUT_COMMON))

$(REVISION)/connect/$(DESIGN).odb: $(REVISION)/connect/inputs.sha $(SPARES)/final/$(DESIGN).odb
	@rm -rf $(@D)/reports
	@mkdir -p $(@D)/reports
	@echo "Stage spare connections of 1.3"
	FIX_PLAN=$(REVISION_PLAN) STAGE_IN=$(SPARES)/final/$(DESIGN).odb STAGE_OUT=$@ REPORTS=$(@D)/reports \
	  $(call run_layout,flow/revision_connect.tcl,$(@D)/connect.log)

revision-connect: $(REVISION)/connect/$(DESIGN).odb

# Timing of the connected spares on the extracted parasitics of 1.2, a corner and a mode a session
REVISION_TIMES := $(foreach corner,slow fast,$(foreach mode,func shift,$(REVISION)/connect/reports/time_$(corner)_$(mode).rpt))

$(REVISION)/connect/reports/time_%.rpt: $(REVISION)/connect/$(DESIGN).odb flow/revision_time.tcl
	VIEW_CORNER=$(word 1,$(subst _, ,$*)) VIEW_MODE=$(word 2,$(subst _, ,$*)) STAGE_IN=$< REPORTS=$(@D) \
	  CHANGED_NETS=$(@D)/changed_nets.tsv SPARES_USED=$(@D)/spares_used.tsv \
	  START_SPEF=$(SPARES)/final/reports/final_$(word 1,$(subst _, ,$*)).spef \
	  $(call run_layout,flow/revision_time.tcl,$(REVISION)/connect/time_$*.log)

revision-time: $(REVISION_TIMES)

# Routes of the changed nets, made in a scratch copy in which every other net is held
$(REVISION)/route/scratch.def: $(REVISION)/connect/$(DESIGN).odb $(REVISION_TIMES) flow/revision_route.tcl
	@rm -rf $(@D)
	@mkdir -p $(@D)/reports
	@echo "Stage routes of 1.3"
	STAGE_IN=$(REVISION)/connect/$(DESIGN).def CHANGED_NETS=$(REVISION)/connect/reports/changed_nets.tsv \
	  STAGE_OUT=$@ REPORTS=$(@D)/reports $(call run_layout,flow/revision_route.tcl,$(@D)/route.log)

$(REVISION)/route/$(DESIGN).def: $(REVISION)/route/scratch.def scripts/splice_routes.py
	python3 scripts/splice_routes.py --layout $(REVISION)/connect/$(DESIGN).def --routes $< \
	  --changed $(REVISION)/connect/reports/changed_nets.tsv --region $(REVISION)/route/reports/region.txt --out $@.tmp
	@mv $@.tmp $@

# Final database, its checks and its extraction
$(REVISION)/final/$(DESIGN).odb: $(REVISION)/route/$(DESIGN).def flow/revision_final.tcl flow/spef.tcl
	@rm -rf $(@D)
	@mkdir -p $(@D)/reports
	@echo "Stage final of 1.3"
	STAGE_IN=$< STAGE_OUT=$@ REPORTS=$(@D)/reports $(call run_layout,flow/revision_final.tcl,$(@D)/final.log)

$(REVISION)/final/$(DESIGN).gds: $(REVISION)/final/$(DESIGN).odb flow/stream_gds.py
	@echo "Stream the GDS of 1.3"
	$(call stream_gds,$(REVISION)/final/$(DESIGN).def,$(LAYOUT_LEFS),$(LAYOUT_GDS),$(LAYER_MAP),$@.tmp,$(REVISION)/final/gds.log)
	@mv $@.tmp $@

revision-final: $(REVISION)/final/$(DESIGN).gds

# Hand-off views of 1.3
$(REVISION_VIEWS)/$(DESIGN)_%.lib: $(REVISION)/final/$(DESIGN).odb flow/views.tcl flow/spef.tcl constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	@echo "Views of 1.3 at the $* corner"
	STAGE_IN=$< VIEWS=$(@D) VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

$(REVISION_VIEWS)/$(DESIGN)_%.sdc: $(REVISION)/final/$(DESIGN).odb flow/mode_sdc.tcl constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	STAGE_IN=$< VIEWS=$(@D) VIEW_MODE=$* $(call run_layout,flow/mode_sdc.tcl,$(@D)/sdc_$*.log)

revision-views: $(REVISION_VIEWS)/$(DESIGN)_slow.lib $(REVISION_VIEWS)/$(DESIGN)_fast.lib \
  $(REVISION_VIEWS)/$(DESIGN)_func.sdc $(REVISION_VIEWS)/$(DESIGN)_shift.sdc $(REVISION)/final/$(DESIGN).gds

# The project's own checks on the 1.3 layout and the patched sources
# The fix moves no cell and no scan wire, so the chains are those that the 1.2 stage wrote.
revision-check-floorplan: $(REVISION)/final/$(DESIGN).odb
	FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb STAGE_IN=$< SLICE_MAP=$(BUILD)/slices/reports/slices.tsv \
	  $(call run_layout,scripts/check_floorplan.tcl,$(REVISION)/check_floorplan.log)

revision-scan-shift: $(REVISION)/final/$(DESIGN).odb
	$(call scan_shift,$(REVISION)/final/$(DESIGN).v,$(SPARES)/functional/reports/scan_chains.rpt,$(REVISION_SRC)/tests/scan/$(DESIGN)_scan_tb.sv,$(REVISION)/checks)

revision-xcheck: $(REVISION_SRC)/design.json
	$(call xcheck_run,$(REVISION_RTL_FILES),$(REVISION_SRC)/tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(REVISION)/checks)

revision-units: $(REVISION_SRC)/design.json
	$(call unit_benches,$(REVISION_RTL_FILES),$(REVISION_SRC)/tests/units,$(REVISION)/checks/units)

revision-port-timing: $(REVISION_VIEWS)/$(DESIGN)_slow.lib $(REVISION_VIEWS)/$(DESIGN)_fast.lib scripts/port_timing.py
	$(call port_timing,$(REVISION_VIEWS),$(REVISION)/checks)

revision-pin-edges: $(REVISION_VIEWS)/$(DESIGN)_slow.lib scripts/pin_edges.py
	$(call pin_edges,$(REVISION_VIEWS),$(REVISION)/checks)

# Spares in use and reach by function, against the reach of 1.2
REVISION_SPARE_REPORT = python3 scripts/spare_report.py --def $(REVISION)/final/$(DESIGN).def \
  $(foreach lef,$(SPARE_LEFS),--lef $(lef)) --mix $(SPARE_FUNCTIONS) --max-distance 150 --baseline $(SPARE_REACH_BASELINE)

revision-report: $(REVISION)/final/$(DESIGN).odb scripts/spare_report.py $(SPARE_REACH_BASELINE)
	@mkdir -p $(REVISION)/checks
	$(REVISION_SPARE_REPORT) --report $(REVISION)/checks/spare_report.rpt

# The report must fail on a layout whose spares near the register file are all used
check-revision-report: $(REVISION)/final/$(DESIGN).odb scripts/spare_report.py $(SPARE_REACH_BASELINE)
	@mkdir -p $(REVISION)/checks
	@if $(REVISION_SPARE_REPORT) --mark-used-near 'u_regs*' --function nand2 --radius 50 \
	    --report $(REVISION)/checks/spare_report_bad.rpt > /dev/null; then \
	  echo "check-revision-report: FAIL, the report passed with the nand2 spares near the register file taken"; exit 1; \
	else \
	  echo "check-revision-report: PASS, the report fails with the nand2 spares near the register file taken"; \
	fi

# Layers whose shapes differ between the GDS of 1.2 and 1.3
revision-layers: $(REVISION)/final/$(DESIGN).gds $(SPARES)/final/$(DESIGN).gds scripts/gds_layers.py
	@mkdir -p $(REVISION)/checks
	$(PYTHON_EXE) scripts/gds_layers.py $(SPARES)/final/$(DESIGN).gds $(REVISION)/final/$(DESIGN).gds \
	  --top $(DESIGN) --report $(REVISION)/checks/gds_layers.rpt

# Bench, coverage and mutants come first in CI; the full sign-off follows the project's own checks
REVISION_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_revision

revision-signoff: revision-synth revision-views revision-check-floorplan revision-scan-shift revision-xcheck revision-units \
  revision-port-timing revision-pin-edges check-spare-reach-baseline revision-report check-revision-report revision-layers
	$(SIGNOFF) run $(REVISION_CONFIG) -D revision=$(REVISION) -j $(THREADS) --out $(REVISION_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Picture of the 1.3 layout with the spares in use marked
runs/spume_msd_revision_layout.png: $(REVISION)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	cut -f1 $(REVISION)/connect/reports/spares_used.tsv | grep -v '^#' > $(REVISION)/final/used_cells.txt
	LAYOUT_DEF=$(REVISION)/final/$(DESIGN).def IMAGE=$(REVISION)/final/picture \
	  $(call draw_layout,flow/picture.tcl,$(REVISION)/final/picture.log)
	$(PYTHON_EXE) flow/picture.py --width 900 --mark $(REVISION)/final/used_cells.txt \
	  $(REVISION)/final/picture.tsv $@

revision-picture: runs/spume_msd_revision_layout.png

# Worst setup and hold of 1.2 and 1.3 by mode and corner, from the two sign-off runs of make signoff
revision-timing:
	python3 scripts/timing_compare.py --before $(SPARES_SIGNOFF_OUT) --after $(REVISION_SIGNOFF_OUT) \
	  --title "Worst slack of release 1.2 (before) and 1.3 (after) by mode and corner" \
	  --source "$(ECO_TIMING_SOURCE)" --out runs/12_revision_timing.rst
