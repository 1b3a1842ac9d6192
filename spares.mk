# Spume-MSD release 1.2: the status clear and the spare cells, an ECO on the routed database of release 1.1

SPARES ?= build/$(DESIGN)_spares
SPARES_SRC := $(SPARES)/src
SPARES_CONFIG := signoff/$(DESIGN)_spares.toml
CLEAR_DIR := eco/status_clear
# The clear's RTL patch can be left out, which gives the 1.1 RTL with the 1.2 tests.
CLEAR_RTL_PATCH ?= $(CLEAR_DIR)/rtl.patch
CLEAR_TEST_PATCH ?= $(CLEAR_DIR)/tests.patch

.PHONY: spares-src spares-cases check-spares-cases

# Patched copy of the sources: the stream end, then the status clear
$(SPARES)/src.sha: FORCE
	$(call stamp,$(shell find $(FLUSH_COPY) -type f -not -path '*__pycache__*' | sort) $(ECO_RTL_PATCH) $(ECO_TEST_PATCH) \
	  $(CLEAR_RTL_PATCH) $(CLEAR_TEST_PATCH) scripts/eco_copy.py,rtl=$(CLEAR_RTL_PATCH))

$(SPARES_SRC)/design.json: $(SPARES)/src.sha
	@echo "Patch a copy of the sources for 1.2"
	rm -rf $(SPARES_SRC)
	mkdir -p $(SPARES_SRC)
	cp -r --parents $(FLUSH_COPY) $(SPARES_SRC)
	patch -s -p1 -d $(SPARES_SRC) < $(ECO_RTL_PATCH)
	patch -s -p1 -d $(SPARES_SRC) < $(ECO_TEST_PATCH)
	$(if $(CLEAR_RTL_PATCH),patch -s -p1 -d $(SPARES_SRC) < $(CLEAR_RTL_PATCH))
	patch -s -p1 -d $(SPARES_SRC) < $(CLEAR_TEST_PATCH)
	python3 scripts/eco_copy.py $(SPARES_SRC)

spares-src: $(SPARES_SRC)/design.json

# Cases of the new checks, written by the patched generator into tests/cases
# The generator writes the status-clear part beside the pilot_faults case, which must come out unchanged.
SPARES_CASES := pilot_faults

spares-cases: $(SPARES_SRC)/design.json
	cd $(SPARES_SRC) && python3 model/gen_cases.py --out $(CURDIR)/tests/cases --only $(SPARES_CASES)

check-spares-cases: $(SPARES_SRC)/design.json
	@rm -rf $(SPARES)/checks/cases
	@mkdir -p $(SPARES)/checks/cases
	@cd $(SPARES_SRC) && python3 model/gen_cases.py --out $(CURDIR)/$(SPARES)/checks/cases --only $(SPARES_CASES) > /dev/null
	@for case in $(SPARES_CASES); do \
	  if diff -r $(SPARES)/checks/cases/$$case tests/cases/$$case > /dev/null; then \
	    echo "check-spares-cases: PASS, tests/cases/$$case matches the 1.2 generator"; \
	  else \
	    echo "check-spares-cases: FAIL, tests/cases/$$case is stale; run make spares-cases"; exit 1; \
	  fi; \
	done

SPARES_RTL_LIST := $(SPARES_SRC)/files.f
SPARES_RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(SPARES_RTL_LIST))

.PHONY: spares-synth spares-patch spares-plan spares-final spares-views spares-signoff spares-bench \
  spares-check-floorplan spares-scan-shift spares-xcheck spares-units spares-port-timing spares-pin-edges \
  spares-report spares-picture spares-timing spare-reach-baseline check-spare-reach-baseline

# Synthesis of the patched RTL
$(SPARES)/synth/inputs.sha: $(SPARES_SRC)/design.json FORCE
	$(call stamp,$(SPARES_RTL_LIST) $(SPARES_RTL_FILES) tools/synth.tcl constraints/$(DESIGN)_func.sdc,LANES=$(LANES))

$(SPARES)/synth/$(DESIGN).v: $(SPARES)/synth/inputs.sha
	@mkdir -p $(@D)/reports $(@D)/logs
	@echo "Synthesis of the 1.2 RTL at LANES = $(LANES)"
	$(call synthesize,$(SPARES_RTL_LIST),$(LANES),0,$@.tmp,$(@D)/reports/flat_$(LANES).rpt,$(@D)/logs/synth.log)
	@mv $@.tmp $@
	@cat $(@D)/reports/flat_$(LANES).rpt

spares-synth: $(SPARES)/synth/$(DESIGN).v

# Patch of the layout: the clear's changed cones against the 1.1 layout
$(SPARES)/patch/inputs.sha: FORCE
	$(call stamp,$(SPARES)/synth/$(DESIGN).v $(FLUSH)/final/$(DESIGN).v scripts/eco_patch.py)

$(SPARES)/patch/eco_patch.tcl: $(SPARES)/patch/inputs.sha $(SPARES)/synth/$(DESIGN).v $(FLUSH)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	@echo "Compute the layout patch of 1.2"
	python3 scripts/eco_patch.py --new $(SPARES)/synth/$(DESIGN).v --prefix clear_ \
	  --layout $(FLUSH)/final/$(DESIGN).v $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	  --tcl $@.tmp --report $(@D)/eco_patch.rpt
	@mv $@.tmp $@

spares-patch: $(SPARES)/patch/eco_patch.tcl

# Spare clusters in the free sites of the 1.1 layout
# A staggered grid one pitch apart in y and two in x, shifted by a pitch on every other row,
# reaches every point within one pitch (Manhattan); 130 um leaves room for the clusters'
# own spread and for centres moved off the memories.
SPARE_MIX := sg13g2_sdfrbpq_1:1,sg13g2_nand2_1:2,sg13g2_nor2_1:2,sg13g2_inv_1:2,sg13g2_mux2_1:1,sg13g2_xnor2_1:1,sg13g2_a21oi_1:1
SPARE_FUNCTIONS := sdfrbpq,nand2,nor2,inv,mux2,xnor2,a21oi,tielo
SPARE_DOUBLED := u_regs,u_input,u_ebuf,u_insert
SPARE_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach memory,$(MEMORIES),$(PLATFORM)/lef/$(memory).lef)

$(SPARES)/plan/inputs.sha: FORCE
	$(call stamp,$(FLUSH)/final/$(DESIGN).def scripts/spare_plan.py,$(SPARE_MIX) $(SPARE_DOUBLED))

$(SPARES)/plan/spares.tcl: $(SPARES)/plan/inputs.sha $(FLUSH)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	@echo "Plan the spare clusters"
	python3 scripts/spare_plan.py --def $(FLUSH)/final/$(DESIGN).def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  --mix $(SPARE_MIX) --tie sg13g2_tielo:L_LO --tie-fanout 8 --pitch 130 --max-distance 140 \
	  --double $(SPARE_DOUBLED) --tcl $@.tmp --report $(@D)/spare_plan.rpt
	@mv $@.tmp $@

spares-plan: $(SPARES)/plan/spares.tcl

# Spares and the functional ECO on the final database of release 1.1
$(SPARES)/functional/inputs.sha: FORCE
	$(call stamp,$(SPARES)/patch/eco_patch.tcl $(SPARES)/plan/spares.tcl $(FLUSH)/final/$(DESIGN).odb \
	  flow/spares_eco.tcl flow/eco_common.tcl flow/spef.tcl $(LAYOUT_COMMON))

$(SPARES)/functional/$(DESIGN).odb: $(SPARES)/functional/inputs.sha $(SPARES)/patch/eco_patch.tcl $(SPARES)/plan/spares.tcl
	@mkdir -p $(@D)/reports
	@echo "Stage spares and functional ECO of 1.2"
	ECO_PATCH=$(SPARES)/patch/eco_patch.tcl SPARE_PLAN=$(SPARES)/plan/spares.tcl STAGE_IN=$(FLUSH)/final/$(DESIGN).odb \
	  STAGE_OUT=$@ REPORTS=$(@D)/reports $(call run_layout,flow/spares_eco.tcl,$(@D)/spares_eco.log)

# Fill and final checks, by the flow's own stage
$(SPARES)/final/inputs.sha: FORCE
	$(call stamp,$(SPARES)/functional/$(DESIGN).odb $(BUILD)/slices/reports/slices.tsv flow/finish.tcl flow/spef.tcl $(LAYOUT_COMMON))

$(SPARES)/final/$(DESIGN).odb: $(SPARES)/final/inputs.sha $(SPARES)/functional/$(DESIGN).odb
	@mkdir -p $(@D)/reports
	@echo "Stage final of 1.2"
	STAGE_IN=$(SPARES)/functional/$(DESIGN).odb STAGE_OUT=$@ REPORTS=$(@D)/reports SLICE_MAP=$(BUILD)/slices/reports/slices.tsv \
	  $(call run_layout,flow/finish.tcl,$(@D)/final.log)

$(SPARES)/final/$(DESIGN).gds: $(SPARES)/final/$(DESIGN).odb flow/stream_gds.py
	@echo "Stream the GDS of 1.2"
	$(call stream_gds,$(SPARES)/final/$(DESIGN).def,$(LAYOUT_LEFS),$(LAYOUT_GDS),$(LAYER_MAP),$@.tmp,$(SPARES)/final/gds.log)
	@mv $@.tmp $@

spares-final: $(SPARES)/final/$(DESIGN).gds

# Hand-off views of 1.2
SPARES_VIEWS := $(SPARES)/views

$(SPARES_VIEWS)/$(DESIGN)_%.lib: $(SPARES)/final/$(DESIGN).odb flow/views.tcl flow/spef.tcl constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	@echo "Views of 1.2 at the $* corner"
	STAGE_IN=$< VIEWS=$(@D) VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

$(SPARES_VIEWS)/$(DESIGN)_%.sdc: $(SPARES)/final/$(DESIGN).odb flow/mode_sdc.tcl constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	STAGE_IN=$< VIEWS=$(@D) VIEW_MODE=$* $(call run_layout,flow/mode_sdc.tcl,$(@D)/sdc_$*.log)

spares-views: $(SPARES_VIEWS)/$(DESIGN)_slow.lib $(SPARES_VIEWS)/$(DESIGN)_fast.lib \
  $(SPARES_VIEWS)/$(DESIGN)_func.sdc $(SPARES_VIEWS)/$(DESIGN)_shift.sdc $(SPARES)/final/$(DESIGN).gds

# The project's own checks on the 1.2 layout and the patched sources
spares-check-floorplan: $(SPARES)/functional/$(DESIGN).odb
	FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb STAGE_IN=$< SLICE_MAP=$(BUILD)/slices/reports/slices.tsv \
	  $(call run_layout,scripts/check_floorplan.tcl,$(SPARES)/check_floorplan.log)

spares-scan-shift: $(SPARES)/final/$(DESIGN).odb
	$(call scan_shift,$(SPARES)/final/$(DESIGN).v,$(SPARES)/functional/reports/scan_chains.rpt,$(SPARES_SRC)/tests/scan/$(DESIGN)_scan_tb.sv,$(SPARES)/checks)

spares-xcheck: $(SPARES_SRC)/design.json
	$(call xcheck_run,$(SPARES_RTL_FILES),$(SPARES_SRC)/tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(SPARES)/checks)

spares-units: $(SPARES_SRC)/design.json
	$(call unit_benches,$(SPARES_RTL_FILES),$(SPARES_SRC)/tests/units,$(SPARES)/checks/units)

spares-port-timing: $(SPARES_VIEWS)/$(DESIGN)_slow.lib $(SPARES_VIEWS)/$(DESIGN)_fast.lib scripts/port_timing.py
	$(call port_timing,$(SPARES_VIEWS),$(SPARES)/checks)

spares-pin-edges: $(SPARES_VIEWS)/$(DESIGN)_slow.lib scripts/pin_edges.py
	$(call pin_edges,$(SPARES_VIEWS),$(SPARES)/checks)

# Spare use and reach by function, against the reach of 1.2 that release 1.3 must not make worse
SPARE_REACH_BASELINE := eco/revision/spare_reach_1.2.tsv
SPARE_REPORT = python3 scripts/spare_report.py --def $(SPARES)/final/$(DESIGN).def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
  --mix $(SPARE_FUNCTIONS) --max-distance 150

spares-report: $(SPARES)/final/$(DESIGN).odb scripts/spare_report.py
	@mkdir -p $(SPARES)/checks
	$(SPARE_REPORT) --baseline $(SPARE_REACH_BASELINE) --report $(SPARES)/checks/spare_report.rpt

spare-reach-baseline: $(SPARES)/final/$(DESIGN).odb scripts/spare_report.py
	@mkdir -p $(SPARES)/checks $(dir $(SPARE_REACH_BASELINE))
	$(SPARE_REPORT) --baseline-out $(SPARE_REACH_BASELINE) --baseline-command "make spare-reach-baseline" \
	  --report $(SPARES)/checks/spare_reach_baseline.rpt

check-spare-reach-baseline: $(SPARES)/final/$(DESIGN).odb scripts/spare_report.py
	@mkdir -p $(SPARES)/checks
	@$(SPARE_REPORT) --baseline-out $(SPARES)/checks/spare_reach_1.2.tsv --baseline-command "make spare-reach-baseline" \
	  --report $(SPARES)/checks/spare_reach_check.rpt > /dev/null || { tail -n 1 $(SPARES)/checks/spare_reach_check.rpt; exit 1; }
	@if diff -u $(SPARE_REACH_BASELINE) $(SPARES)/checks/spare_reach_1.2.tsv; then \
	  echo "check-spare-reach-baseline: PASS, $(SPARE_REACH_BASELINE) matches the 1.2 layout"; \
	else \
	  echo "check-spare-reach-baseline: FAIL, $(SPARE_REACH_BASELINE) differs from the 1.2 layout; run make spare-reach-baseline"; exit 1; \
	fi

# Bench, coverage and mutants of the patched copy
spares-bench: $(SPARES_SRC)/design.json
	$(SIGNOFF) run $(SPARES_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SPARES)/checks/function

# Full sign-off of 1.2, after the project's own checks on its layout
SPARES_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_spares

spares-signoff: spares-views spares-check-floorplan spares-scan-shift spares-xcheck spares-units spares-port-timing \
  spares-pin-edges spares-report
	$(SIGNOFF) run $(SPARES_CONFIG) -j $(THREADS) --out $(SPARES_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Picture of the 1.2 layout with the spare clusters and the clear's cells marked
runs/spume_msd_spares_layout.png: $(SPARES)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	LAYOUT_DEF=$(SPARES)/final/$(DESIGN).def IMAGE=$(SPARES)/final/picture \
	  $(call draw_layout,flow/picture.tcl,$(SPARES)/final/picture.log)
	$(PYTHON_EXE) flow/picture.py --width 900 --mark $(SPARES)/functional/reports/added_cells.txt \
	  $(SPARES)/final/picture.tsv $@

spares-picture: runs/spume_msd_spares_layout.png

# Worst setup and hold of 1.1 and 1.2 by mode and corner, from the two sign-off runs of make signoff
spares-timing:
	python3 scripts/timing_compare.py --before $(FLUSH_SIGNOFF_OUT) --after $(SPARES_SIGNOFF_OUT) \
	  --title "Worst slack of release 1.1 (before) and 1.2 (after) by mode and corner" \
	  --source "$(ECO_TIMING_SOURCE)" --out runs/11_spares_timing.rst
