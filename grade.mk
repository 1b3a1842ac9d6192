# Spume-MSD release 1.4: the 160 MHz speed grade, a new layout of the 1.3 RTL in the 1.3 outline and pins

GRADE ?= build/$(DESIGN)_160
GRADE_SRC := $(GRADE)/src
GRADE_CONFIG := signoff/$(DESIGN)_160.toml
GRADE_CLOCKS := constraints/$(DESIGN)_160_clocks.sdc
GRADE_SETTINGS := flow/settings_160.tcl
GRADE_ENV := GRADE_SETTINGS=$(GRADE_SETTINGS)
GRADE_PINS := flow/$(DESIGN)_160_pins.tcl
GRADE_COMMON := $(LAYOUT_COMMON) $(GRADE_SETTINGS) $(GRADE_CLOCKS) $(GRADE_PINS)
GRADE_VIEWS := $(GRADE)/views
GRADE_PERIOD := 6.25
# Synthesis aims at its own clock file with its own effort (see the file for why)
GRADE_SYNTH_CLOCKS ?= constraints/$(DESIGN)_160_synth.sdc
GRADE_EFFORT ?= high

.PHONY: grade-xcheck-netlist grade-check-floorplan-final check-release-defs release-defs release-defs-1.5.1 grade-src grade-pins check-grade-pins check-grade-description check-grade-description-fails grade-synth grade-floorplan grade-place \
  grade-cts grade-route grade-final grade-views grade-signoff grade-bench grade-check-floorplan grade-equiv \
  grade-early grade-scan-shift grade-xcheck grade-units grade-port-timing grade-pin-edges grade-spare-report \
  check-grade-spare-report grade-picture grade-timing

# Design description of 1.4: that of the 1.3 copy, with the two clocks' periods and targets changed
$(GRADE)/src.sha: FORCE
	$(call stamp,$(REVISION)/src.sha scripts/grade_description.py,period=$(GRADE_PERIOD))

$(GRADE_SRC)/design.json: $(GRADE)/src.sha $(REVISION_SRC)/design.json
	@mkdir -p $(@D)
	python3 scripts/grade_description.py write --start $(REVISION_SRC)/design.json --core-period $(GRADE_PERIOD) --out $@.tmp
	@mv $@.tmp $@

grade-src: $(GRADE_SRC)/design.json

# Fail on any difference from the 1.3 copy's description but the clocks' periods and targets,
# which must be the locked limits', and see it fail on three damaged copies
GRADE_DESCRIPTION_CHECK = python3 scripts/grade_description.py check --start $(REVISION_SRC)/design.json \
  --limits signoff/$(DESIGN)_160.limits.toml

check-grade-description: $(GRADE_SRC)/design.json
	$(GRADE_DESCRIPTION_CHECK) $<

check-grade-description-fails: $(GRADE_SRC)/design.json
	@mkdir -p $(GRADE)/checks
	@for kind in plusargs seconds period; do \
	  python3 scripts/grade_description.py bad --kind $$kind $< --out $(GRADE)/checks/design_bad_$$kind.json; \
	  if $(GRADE_DESCRIPTION_CHECK) $(GRADE)/checks/design_bad_$$kind.json > $(GRADE)/checks/design_bad_$$kind.log; then \
	    echo "check-grade-description-fails: FAIL, the check passed the copy damaged by $$kind"; exit 1; \
	  fi; \
	  tail -n 1 $(GRADE)/checks/design_bad_$$kind.log; \
	done; \
	echo "check-grade-description-fails: PASS, the check fails on all three damaged copies"

# Bench, coverage and mutants of 1.4, which are those of the 1.3 copy
grade-bench: $(GRADE_SRC)/design.json
	$(SIGNOFF) run $(GRADE_CONFIG) -D grade=$(GRADE) -D revision=$(REVISION) --only lock,design,bench,coverage,mutants \
	  -j $(THREADS) --out $(GRADE)/checks/function

# The 1.3 pins as place_pin commands, committed so that CI lays out 1.4 without building 1.3
grade-pins: $(REVISION)/final/$(DESIGN).odb scripts/pins_from_def.py
	python3 scripts/pins_from_def.py $(REVISION)/final/$(DESIGN).def --tcl $(GRADE_PINS)

check-grade-pins: $(REVISION)/final/$(DESIGN).odb scripts/pins_from_def.py
	@mkdir -p $(GRADE)/checks
	@python3 scripts/pins_from_def.py $(REVISION)/final/$(DESIGN).def --tcl $(GRADE)/checks/pins.tcl > /dev/null
	@tail -n +2 $(GRADE_PINS) > $(GRADE)/checks/pins_committed.txt
	@tail -n +2 $(GRADE)/checks/pins.tcl > $(GRADE)/checks/pins_layout.txt
	@if cmp -s $(GRADE)/checks/pins_committed.txt $(GRADE)/checks/pins_layout.txt; then \
	  echo "check-grade-pins: PASS, $(GRADE_PINS) holds the 188 signal pins of the 1.3 layout"; \
	else \
	  echo "check-grade-pins: FAIL, $(GRADE_PINS) differs from the pins of the 1.3 layout; run make grade-pins"; exit 1; \
	fi

# Synthesis of the 1.3 RTL
$(GRADE)/synth/inputs.sha: $(REVISION_SRC)/design.json FORCE
	$(call stamp,$(REVISION_RTL_LIST) $(REVISION_RTL_FILES) tools/synth.tcl constraints/$(DESIGN)_func.sdc \
	  $(GRADE_SYNTH_CLOCKS),LANES=$(LANES) effort=$(GRADE_EFFORT) threads=$(THREADS))

$(GRADE)/synth/$(DESIGN).v: $(GRADE)/synth/inputs.sha
	@mkdir -p $(@D)/reports $(@D)/logs
	@echo "Synthesis of the 1.3 RTL for the 160 MHz grade at LANES = $(LANES)"
	$(call synthesize,$(REVISION_RTL_LIST),$(LANES),0,$@.tmp,$(@D)/reports/flat_$(LANES).rpt,$(@D)/logs/synth.log,$(GRADE_SYNTH_CLOCKS),$(GRADE_EFFORT))
	@mv $@.tmp $@
	@cat $(@D)/reports/flat_$(LANES).rpt

grade-synth: $(GRADE)/synth/$(DESIGN).v

# Floorplan of 1.3: outline, pins, memories and power grid
$(GRADE)/floorplan/inputs.sha: FORCE
	$(call stamp,$(GRADE)/synth/$(DESIGN).v flow/floorplan.tcl $(GRADE_COMMON))

$(GRADE)/floorplan/$(DESIGN).odb: $(GRADE)/floorplan/inputs.sha $(GRADE)/synth/$(DESIGN).v
	@mkdir -p $(@D)/reports
	$(GRADE_ENV) NETLIST=$(GRADE)/synth/$(DESIGN).v STAGE_OUT=$@ REPORTS=$(@D)/reports \
	  $(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log)

$(eval $(call layout_stage,pdn,floorplan,,$(GRADE),$(GRADE_COMMON),$(GRADE_ENV)))
$(eval $(call layout_stage,scan_swap,pdn,,$(GRADE),$(GRADE_COMMON),$(GRADE_ENV)))
$(eval $(call layout_stage,slices,scan_swap,,$(GRADE),$(GRADE_COMMON),$(GRADE_ENV)))
$(eval $(call layout_stage,place,slices,flow/scan_stitch.tcl flow/timing.tcl flow/timing_ends.tcl,$(GRADE),$(GRADE_COMMON),$(GRADE_ENV)))

$(GRADE)/slices/reports/slices.tsv: $(GRADE)/slices/$(DESIGN).odb
	@test -f $@

grade-floorplan: $(GRADE)/pdn/$(DESIGN).odb
grade-place: $(GRADE)/place/$(DESIGN).odb

# Spare clusters on the free sites of the placement, before the clock tree
# Each cluster holds the 1.2 mix and an antenna diode. A cluster takes the sites round its grid
# point, and legalization moves the logic cells aside, since the free sites of a dense region
# lay a flip-flop up to 115 um off. Clusters are added until every placed cell lies within the
# plan's distance of a spare of each function; the rest of the 150 um reach is left for the
# clock tree, the repairs and the port buffers that come after.
GRADE_SPARE_MIX := $(SPARE_MIX),sg13g2_antennanp:1
GRADE_SPARE_FUNCTIONS := $(SPARE_FUNCTIONS),antennanp
GRADE_SPARE_PITCH := 110
GRADE_SPARE_DISTANCE := 120

GRADE_SPARE_OPTIONS = --mix $(GRADE_SPARE_MIX) --tie sg13g2_tielo:L_LO --tie-fanout 8 --pitch $(GRADE_SPARE_PITCH) \
  --max-distance $(GRADE_SPARE_DISTANCE) --over-placed --by-function --max-added 40 --double $(SPARE_DOUBLED)

$(GRADE)/spare_plan/inputs.sha: FORCE
	$(call stamp,$(GRADE)/place/$(DESIGN).def scripts/spare_plan.py $(SPARE_LEFS),$(GRADE_SPARE_OPTIONS))

$(GRADE)/spare_plan/spares.tcl: $(GRADE)/spare_plan/inputs.sha $(GRADE)/place/$(DESIGN).odb
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py --def $(GRADE)/place/$(DESIGN).def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  $(GRADE_SPARE_OPTIONS) --tcl $@.tmp --report $(@D)/spare_plan.rpt
	@mv $@.tmp $@

$(GRADE)/spares/inputs.sha: FORCE
	$(call stamp,$(GRADE)/place/$(DESIGN).odb $(GRADE)/spare_plan/spares.tcl flow/spares.tcl flow/timing.tcl flow/timing_ends.tcl $(GRADE_COMMON))

$(GRADE)/spares/$(DESIGN).odb: $(GRADE)/spares/inputs.sha $(GRADE)/place/$(DESIGN).odb $(GRADE)/spare_plan/spares.tcl
	@mkdir -p $(@D)/reports
	@echo "Stage spares of $(GRADE)"
	$(GRADE_ENV) SPARE_PLAN=$(GRADE)/spare_plan/spares.tcl STAGE_IN=$(GRADE)/place/$(DESIGN).odb STAGE_OUT=$@ \
	  REPORTS=$(@D)/reports $(call run_layout,flow/spares.tcl,$(@D)/spares.log)

$(eval $(call layout_stage,cts,spares,tools/layout_hooks.tcl flow/memory_clock.tcl,$(GRADE),$(GRADE_COMMON),$(GRADE_ENV)))
$(eval $(call layout_stage,route,cts,,$(GRADE),$(GRADE_COMMON),$(GRADE_ENV)))
$(eval $(call layout_stage,eco,route,flow/spef.tcl,$(GRADE),$(GRADE_COMMON),$(GRADE_ENV)))

grade-cts: $(GRADE)/cts/$(DESIGN).odb
grade-route: $(GRADE)/route/$(DESIGN).odb

# Fill, final checks and the final database
$(GRADE)/final/inputs.sha: FORCE
	$(call stamp,$(GRADE)/eco/$(DESIGN).odb $(GRADE)/slices/reports/slices.tsv flow/finish.tcl flow/spef.tcl $(GRADE_COMMON))

$(GRADE)/final/$(DESIGN).odb: $(GRADE)/final/inputs.sha $(GRADE)/eco/$(DESIGN).odb
	@mkdir -p $(@D)/reports
	@echo "Stage final of $(GRADE)"
	$(GRADE_ENV) STAGE_IN=$(GRADE)/eco/$(DESIGN).odb STAGE_OUT=$@ REPORTS=$(@D)/reports \
	  SLICE_MAP=$(GRADE)/slices/reports/slices.tsv $(call run_layout,flow/finish.tcl,$(@D)/final.log)

$(GRADE)/final/$(DESIGN).gds: $(GRADE)/final/$(DESIGN).odb flow/stream_gds.py
	@echo "Stream the GDS of $(GRADE)"
	$(call stream_gds,$(GRADE)/final/$(DESIGN).def,$(LAYOUT_LEFS),$(LAYOUT_GDS),$(LAYER_MAP),$@.tmp,$(GRADE)/final/gds.log)
	@mv $@.tmp $@

grade-final: $(GRADE)/final/$(DESIGN).gds

# Hand-off views, a corner or a mode a session
$(GRADE_VIEWS)/$(DESIGN)_%.lib: $(GRADE)/final/$(DESIGN).odb flow/views.tcl flow/spef.tcl $(GRADE_COMMON)
	@mkdir -p $(@D)
	@echo "Views of $(GRADE) at the $* corner"
	$(GRADE_ENV) STAGE_IN=$< VIEWS=$(@D) VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

$(GRADE_VIEWS)/$(DESIGN)_%.sdc: $(GRADE)/final/$(DESIGN).odb flow/mode_sdc.tcl constraints/$(DESIGN)_%.sdc $(GRADE_COMMON)
	@mkdir -p $(@D)
	$(GRADE_ENV) STAGE_IN=$< VIEWS=$(@D) VIEW_MODE=$* $(call run_layout,flow/mode_sdc.tcl,$(@D)/sdc_$*.log)

grade-views: $(GRADE_VIEWS)/$(DESIGN)_slow.lib $(GRADE_VIEWS)/$(DESIGN)_fast.lib \
  $(GRADE_VIEWS)/$(DESIGN)_func.sdc $(GRADE_VIEWS)/$(DESIGN)_shift.sdc $(GRADE)/final/$(DESIGN).gds

# The project's own checks on the 1.4 layout
grade-check-floorplan: $(GRADE)/place/$(DESIGN).odb
	$(GRADE_ENV) FLOORPLAN_DB=$(GRADE)/floorplan/$(DESIGN).odb STAGE_IN=$< SLICE_MAP=$(GRADE)/slices/reports/slices.tsv \
	  $(call run_layout,scripts/check_floorplan.tcl,$(GRADE)/check_floorplan.log)

# The placed utilization again on the finished layout, where the tree, repairs and spares count
grade-check-floorplan-final: $(GRADE)/final/$(DESIGN).odb
	$(GRADE_ENV) FLOORPLAN_DB=$(GRADE)/floorplan/$(DESIGN).odb STAGE_IN=$< SLICE_MAP=$(GRADE)/slices/reports/slices.tsv \
	  $(call run_layout,scripts/check_floorplan.tcl,$(GRADE)/check_floorplan_final.log)

grade-check-constraints: $(GRADE)/place/$(DESIGN).odb
	@mkdir -p $(GRADE)/checks
	@for mode in func shift; do \
	  $(GRADE_ENV) STAGE_IN=$< MODE=$$mode REPORT=$(GRADE)/checks/check_setup_$$mode.rpt \
	    $(call run_layout,scripts/check_constraints.tcl,$(GRADE)/checks/constraints_$$mode.log) || exit 1; \
	  if grep -E '$(UNMATCHED_CONSTRAINT)' $(GRADE)/checks/constraints_$$mode.log; then \
	    echo "check_constraints: FAIL, a constraint of mode $$mode matches nothing"; exit 1; \
	  fi; \
	done

grade-equiv: $(GRADE)/place/$(DESIGN).odb
	$(call prove_equal,$(REVISION_RTL_LIST),$(GRADE)/place/$(DESIGN).v,$(GRADE)/checks/equiv)

grade-early: $(GRADE)/place/$(DESIGN).odb $(GRADE_SRC)/design.json
	$(SIGNOFF) run $(GRADE_CONFIG) -D grade=$(GRADE) -D revision=$(REVISION) --early $(GRADE)/place/$(DESIGN).def \
	  -j $(THREADS) --out $(GRADE)/checks/early

grade-scan-shift: $(GRADE)/final/$(DESIGN).odb
	$(call scan_shift,$(GRADE)/final/$(DESIGN).v,$(GRADE)/place/reports/scan_chains.rpt,$(REVISION_SRC)/tests/scan/$(DESIGN)_scan_tb.sv,$(GRADE)/checks)

grade-xcheck: $(REVISION_SRC)/design.json
	$(call xcheck_run,$(REVISION_RTL_FILES),$(REVISION_SRC)/tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(GRADE)/checks)

# The four-state reset check on the final 1.4 netlist with the kit's cell models, as well as on the RTL
# (seen to fail with s_axis_tready cut from its driver)
grade-xcheck-netlist: $(GRADE)/final/$(DESIGN).odb
	@mkdir -p $(GRADE)/checks/netlist
	@echo "Unknown control outputs after reset, on the 1.4 netlist"
	@$(call simulate_netlist,$(SIM_MODELS),$(SIM_CELLS),$(GRADE)/final/$(DESIGN).v $(REVISION_SRC)/tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(DESIGN)_xcheck_tb,,$(GRADE)/checks/netlist/xcheck.log); \
	  status=$$?; \
	  grep -E '^(xcheck|XCHECK|ERROR)' $(GRADE)/checks/netlist/xcheck.log | head -5; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(GRADE)/checks/netlist/xcheck.log; then \
	    echo "xcheck: FAIL, see $(GRADE)/checks/netlist/xcheck.log"; exit 1; \
	  fi

grade-units: $(REVISION_SRC)/design.json
	$(call unit_benches,$(REVISION_RTL_FILES),$(REVISION_SRC)/tests/units,$(GRADE)/checks/units)

grade-port-timing: $(GRADE_VIEWS)/$(DESIGN)_slow.lib $(GRADE_VIEWS)/$(DESIGN)_fast.lib scripts/port_timing.py
	$(call port_timing,$(GRADE_VIEWS),$(GRADE)/checks,--core-period $(GRADE_PERIOD))

grade-pin-edges: $(GRADE_VIEWS)/$(DESIGN)_slow.lib scripts/pin_edges.py
	$(call pin_edges,$(GRADE_VIEWS),$(GRADE)/checks)

# Spare reach by function: every function within 150 um of every standard cell
GRADE_SPARE_REPORT = python3 scripts/spare_report.py --def $(GRADE)/final/$(DESIGN).def \
  $(foreach lef,$(SPARE_LEFS),--lef $(lef)) --mix $(GRADE_SPARE_FUNCTIONS) --max-distance 150

grade-spare-report: $(GRADE)/final/$(DESIGN).odb scripts/spare_report.py
	@mkdir -p $(GRADE)/checks
	$(GRADE_SPARE_REPORT) --report $(GRADE)/checks/spare_report.rpt

# The report must fail on the layout with the flip-flop spares of a region taken away
check-grade-spare-report: $(GRADE)/final/$(DESIGN).odb scripts/spare_report.py
	@mkdir -p $(GRADE)/checks
	@if $(GRADE_SPARE_REPORT) --mark-used-near 'u_regs*' --function sdfrbpq --radius 150 \
	    --report $(GRADE)/checks/spare_report_bad.rpt > /dev/null; then \
	  echo "check-grade-spare-report: FAIL, the report passed with the flip-flop spares near the register file taken"; exit 1; \
	else \
	  echo "check-grade-spare-report: PASS, the report fails with the flip-flop spares near the register file taken"; \
	fi

# Full sign-off of 1.4, after the project's own checks
GRADE_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_160

grade-signoff: grade-views check-grade-pins check-grade-description check-grade-description-fails grade-check-floorplan \
  grade-check-floorplan-final grade-scan-shift grade-xcheck-netlist \
  grade-xcheck grade-units grade-port-timing grade-pin-edges grade-spare-report check-grade-spare-report
	$(SIGNOFF) run $(GRADE_CONFIG) -D grade=$(GRADE) -D revision=$(REVISION) -j $(THREADS) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Picture of the 1.4 layout with the spare clusters marked (the picture draws no antenna diodes)
runs/spume_msd_160_layout.png: $(GRADE)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	grep -o 'spare_c[0-9]*_[a-z0-9]*_[0-9]*' $(GRADE)/spare_plan/spares.tcl | grep -v antennanp | sort -u > $(GRADE)/final/spare_cells.txt
	LAYOUT_DEF=$(GRADE)/final/$(DESIGN).def IMAGE=$(GRADE)/final/picture \
	  $(call draw_layout,flow/picture.tcl,$(GRADE)/final/picture.log)
	$(PYTHON_EXE) flow/picture.py --width 900 --mark $(GRADE)/final/spare_cells.txt $(GRADE)/final/picture.tsv $@

grade-picture: runs/spume_msd_160_layout.png

# Worst setup and hold of 1.3 and 1.4 by mode and corner, from the two sign-off runs of make signoff
grade-timing:
	python3 scripts/timing_compare.py --before $(REVISION_SIGNOFF_OUT) --after $(GRADE_SIGNOFF_OUT) \
	  --title "Worst slack of release 1.3 (before) and 1.4 (after) by mode and corner" \
	  --source "$(ECO_TIMING_SOURCE)" --out runs/13_grade_timing.rst

# The final DEFs must stay those of the releases: 1.0 to 1.3 those of commit 783854b, all five
# those of release 1.4 (commit 74052fc), and all eight those of releases 1.4.1 and 1.5.1
RELEASE_DEFS := runs/release_1.3_defs.sha256
RELEASE_DEFS_1_4 := runs/release_1.4_defs.sha256
RELEASE_DEFS_1_5_1 := runs/release_1.5.1_defs.sha256
RELEASE_DEF_FILES := $(BUILD)/final/$(DESIGN).def $(FLUSH)/final/$(DESIGN).def $(SPARES)/final/$(DESIGN).def \
  $(REVISION)/final/$(DESIGN).def
RELEASE_LAYOUTS := $(BUILD)/final/$(DESIGN).odb $(FLUSH)/final/$(DESIGN).odb $(SPARES)/final/$(DESIGN).odb \
  $(REVISION)/final/$(DESIGN).odb $(GRADE)/final/$(DESIGN).odb build/$(DESIGN)_low_power/final/$(DESIGN).odb \
  build/$(DESIGN)_160_reset_fix/final/$(DESIGN).odb build/$(DESIGN)_reset_fix/final/$(DESIGN).odb

release-defs: $(RELEASE_LAYOUTS)
	{ echo "# Generated by make release-defs: sha256 of the final DEFs of 1.0 to 1.4 built from $$(git rev-parse --short HEAD)"; \
	  sha256sum $(RELEASE_DEF_FILES) $(GRADE)/final/$(DESIGN).def; } > $(RELEASE_DEFS_1_4)

release-defs-1.5.1: $(RELEASE_LAYOUTS)
	{ echo "# Generated by make release-defs-1.5.1: sha256 of the final DEFs of 1.0 to 1.5.1 built from $$(git rev-parse --short HEAD)"; \
	  sha256sum $(RELEASE_DEF_FILES) $(GRADE)/final/$(DESIGN).def build/$(DESIGN)_low_power/final/$(DESIGN).def \
	    build/$(DESIGN)_160_reset_fix/final/$(DESIGN).def build/$(DESIGN)_reset_fix/final/$(DESIGN).def; } > $(RELEASE_DEFS_1_5_1)

check-release-defs: $(RELEASE_LAYOUTS)
	@for record in $(RELEASE_DEFS) $(RELEASE_DEFS_1_4) $(RELEASE_DEFS_1_5_1); do \
	  if grep -v '^#' $$record | sha256sum --quiet -c -; then \
	    echo "check-release-defs: PASS, the final DEFs match $$record"; \
	  else \
	    echo "check-release-defs: FAIL, a final DEF differs from $$record"; exit 1; \
	  fi; \
	done
