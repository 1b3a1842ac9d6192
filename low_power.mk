# Spume-MSD release 1.5: the 140 MHz product at lower power, a new layout of the 1.3 RTL in the 1.3 outline and pins

LOW_POWER ?= build/$(DESIGN)_low_power
LOW_POWER_CONFIG := signoff/$(DESIGN)_low_power.toml
LOW_POWER_SETTINGS := flow/settings_low_power.tcl
LOW_POWER_ENV := GRADE_SETTINGS=$(LOW_POWER_SETTINGS)
LOW_POWER_SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_low_power.sdc
LOW_POWER_COMMON := $(LAYOUT_COMMON) $(LOW_POWER_SETTINGS) $(LOW_POWER_SDC) $(GRADE_PINS)
LOW_POWER_VIEWS := $(LOW_POWER)/views

# Patched copy of the sources: the 1.3 copy's patches, then the clock gates of 1.5
LOW_POWER_SRC := $(LOW_POWER)/src
LOW_POWER_DIR := eco/low_power
LOW_POWER_RTL_PATCH ?= $(LOW_POWER_DIR)/rtl.patch
LOW_POWER_RTL_LIST := $(LOW_POWER_SRC)/files.f
LOW_POWER_RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(LOW_POWER_RTL_LIST))

$(LOW_POWER)/src.sha: FORCE
	$(call stamp,$(shell find $(FLUSH_COPY) -type f -not -path '*__pycache__*' | sort) $(ECO_RTL_PATCH) $(ECO_TEST_PATCH) \
	  $(CLEAR_RTL_PATCH) $(CLEAR_TEST_PATCH) $(REVISION_DIR)/rtl.patch $(REVISION_TEST_PATCH) $(LOW_POWER_RTL_PATCH) \
	  scripts/eco_copy.py,rtl=$(LOW_POWER_RTL_PATCH))

$(LOW_POWER_SRC)/design.json: $(LOW_POWER)/src.sha
	@echo "Patch a copy of the sources for 1.5"
	rm -rf $(LOW_POWER_SRC)
	mkdir -p $(LOW_POWER_SRC)
	cp -r --parents $(FLUSH_COPY) $(LOW_POWER_SRC)
	patch -s -p1 -d $(LOW_POWER_SRC) < $(ECO_RTL_PATCH)
	patch -s -p1 -d $(LOW_POWER_SRC) < $(ECO_TEST_PATCH)
	patch -s -p1 -d $(LOW_POWER_SRC) < $(CLEAR_RTL_PATCH)
	patch -s -p1 -d $(LOW_POWER_SRC) < $(CLEAR_TEST_PATCH)
	patch -s -p1 -d $(LOW_POWER_SRC) < $(REVISION_DIR)/rtl.patch
	patch -s -p1 -d $(LOW_POWER_SRC) < $(REVISION_TEST_PATCH)
	$(if $(LOW_POWER_RTL_PATCH),patch -s -p1 -d $(LOW_POWER_SRC) < $(LOW_POWER_RTL_PATCH))
	python3 scripts/eco_copy.py $(LOW_POWER_SRC)

low-power-src: $(LOW_POWER_SRC)/design.json

.PHONY: low-power-src low-power-synth low-power-floorplan low-power-place low-power-cts low-power-route low-power-final \
  low-power-views low-power-signoff low-power-check-floorplan low-power-check-floorplan-final \
  low-power-check-constraints low-power-equiv low-power-early low-power-scan-shift low-power-xcheck-netlist \
  low-power-port-timing low-power-pin-edges low-power-spare-report check-low-power-spare-report \
  low-power-picture low-power-unit-picture low-power-timing low-power-breakdown revision-breakdown low-power-bench low-power-xcheck low-power-units

# Synthesis of the 1.5 RTL
$(LOW_POWER)/synth/inputs.sha: $(LOW_POWER_SRC)/design.json FORCE
	$(call stamp,$(LOW_POWER_RTL_LIST) $(LOW_POWER_RTL_FILES) tools/synth.tcl constraints/$(DESIGN)_func.sdc,LANES=$(LANES) threads=$(THREADS))

$(LOW_POWER)/synth/$(DESIGN).v: $(LOW_POWER)/synth/inputs.sha
	@mkdir -p $(@D)/reports $(@D)/logs
	@echo "Synthesis of the 1.5 RTL at LANES = $(LANES)"
	$(call synthesize,$(LOW_POWER_RTL_LIST),$(LANES),0,$@.tmp,$(@D)/reports/flat_$(LANES).rpt,$(@D)/logs/synth.log)
	@mv $@.tmp $@
	@cat $(@D)/reports/flat_$(LANES).rpt

low-power-synth: $(LOW_POWER)/synth/$(DESIGN).v

# Floorplan of 1.3: outline, pins, memories and power grid
$(LOW_POWER)/floorplan/inputs.sha: FORCE
	$(call stamp,$(LOW_POWER)/synth/$(DESIGN).v flow/floorplan.tcl $(LOW_POWER_COMMON))

$(LOW_POWER)/floorplan/$(DESIGN).odb: $(LOW_POWER)/floorplan/inputs.sha $(LOW_POWER)/synth/$(DESIGN).v
	@mkdir -p $(@D)/reports
	$(LOW_POWER_ENV) NETLIST=$(LOW_POWER)/synth/$(DESIGN).v STAGE_OUT=$@ REPORTS=$(@D)/reports \
	  $(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log)

$(eval $(call layout_stage,pdn,floorplan,,$(LOW_POWER),$(LOW_POWER_COMMON),$(LOW_POWER_ENV)))
$(eval $(call layout_stage,scan_swap,pdn,,$(LOW_POWER),$(LOW_POWER_COMMON),$(LOW_POWER_ENV)))
$(eval $(call layout_stage,slices,scan_swap,,$(LOW_POWER),$(LOW_POWER_COMMON),$(LOW_POWER_ENV)))
$(eval $(call layout_stage,place,slices,flow/scan_stitch.tcl flow/timing.tcl flow/timing_ends.tcl tools/layout_hooks.tcl,$(LOW_POWER),$(LOW_POWER_COMMON),$(LOW_POWER_ENV)))

$(LOW_POWER)/slices/reports/slices.tsv: $(LOW_POWER)/slices/$(DESIGN).odb
	@test -f $@

low-power-floorplan: $(LOW_POWER)/pdn/$(DESIGN).odb
low-power-place: $(LOW_POWER)/place/$(DESIGN).odb

# Spare clusters before the clock tree, as for 1.4
$(LOW_POWER)/spare_plan/inputs.sha: FORCE
	$(call stamp,$(LOW_POWER)/place/$(DESIGN).def scripts/spare_plan.py $(SPARE_LEFS),$(GRADE_SPARE_OPTIONS))

$(LOW_POWER)/spare_plan/spares.tcl: $(LOW_POWER)/spare_plan/inputs.sha $(LOW_POWER)/place/$(DESIGN).odb
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py --def $(LOW_POWER)/place/$(DESIGN).def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  $(GRADE_SPARE_OPTIONS) --tcl $@.tmp --report $(@D)/spare_plan.rpt
	@mv $@.tmp $@

$(LOW_POWER)/spares/inputs.sha: FORCE
	$(call stamp,$(LOW_POWER)/place/$(DESIGN).odb $(LOW_POWER)/spare_plan/spares.tcl flow/spares.tcl flow/timing.tcl flow/timing_ends.tcl $(LOW_POWER_COMMON))

$(LOW_POWER)/spares/$(DESIGN).odb: $(LOW_POWER)/spares/inputs.sha $(LOW_POWER)/place/$(DESIGN).odb $(LOW_POWER)/spare_plan/spares.tcl
	@mkdir -p $(@D)/reports
	@echo "Stage spares of $(LOW_POWER)"
	$(LOW_POWER_ENV) SPARE_PLAN=$(LOW_POWER)/spare_plan/spares.tcl STAGE_IN=$(LOW_POWER)/place/$(DESIGN).odb STAGE_OUT=$@ \
	  REPORTS=$(@D)/reports $(call run_layout,flow/spares.tcl,$(@D)/spares.log)

$(eval $(call layout_stage,cts,spares,tools/layout_hooks.tcl flow/memory_clock.tcl,$(LOW_POWER),$(LOW_POWER_COMMON),$(LOW_POWER_ENV)))
$(eval $(call layout_stage,route,cts,,$(LOW_POWER),$(LOW_POWER_COMMON),$(LOW_POWER_ENV)))
$(eval $(call layout_stage,eco,route,flow/spef.tcl,$(LOW_POWER),$(LOW_POWER_COMMON),$(LOW_POWER_ENV)))

low-power-cts: $(LOW_POWER)/cts/$(DESIGN).odb
low-power-route: $(LOW_POWER)/route/$(DESIGN).odb

# Fill, final checks and the final database
$(LOW_POWER)/final/inputs.sha: FORCE
	$(call stamp,$(LOW_POWER)/eco/$(DESIGN).odb $(LOW_POWER)/slices/reports/slices.tsv flow/finish.tcl flow/spef.tcl $(LOW_POWER_COMMON))

$(LOW_POWER)/final/$(DESIGN).odb: $(LOW_POWER)/final/inputs.sha $(LOW_POWER)/eco/$(DESIGN).odb
	@mkdir -p $(@D)/reports
	@echo "Stage final of $(LOW_POWER)"
	$(LOW_POWER_ENV) STAGE_IN=$(LOW_POWER)/eco/$(DESIGN).odb STAGE_OUT=$@ REPORTS=$(@D)/reports \
	  SLICE_MAP=$(LOW_POWER)/slices/reports/slices.tsv $(call run_layout,flow/finish.tcl,$(@D)/final.log)

$(LOW_POWER)/final/$(DESIGN).gds: $(LOW_POWER)/final/$(DESIGN).odb flow/stream_gds.py
	@echo "Stream the GDS of $(LOW_POWER)"
	$(call stream_gds,$(LOW_POWER)/final/$(DESIGN).def,$(LAYOUT_LEFS),$(LAYOUT_GDS),$(LAYER_MAP),$@.tmp,$(LOW_POWER)/final/gds.log)
	@mv $@.tmp $@

low-power-final: $(LOW_POWER)/final/$(DESIGN).gds

# Hand-off views, a corner or a mode a session
$(LOW_POWER_VIEWS)/$(DESIGN)_%.lib: $(LOW_POWER)/final/$(DESIGN).odb flow/views.tcl flow/spef.tcl $(LOW_POWER_COMMON)
	@mkdir -p $(@D)
	@echo "Views of $(LOW_POWER) at the $* corner"
	$(LOW_POWER_ENV) STAGE_IN=$< VIEWS=$(@D) VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

$(LOW_POWER_VIEWS)/$(DESIGN)_%.sdc: $(LOW_POWER)/final/$(DESIGN).odb flow/mode_sdc.tcl $(LOW_POWER_COMMON)
	@mkdir -p $(@D)
	$(LOW_POWER_ENV) STAGE_IN=$< VIEWS=$(@D) VIEW_MODE=$* $(call run_layout,flow/mode_sdc.tcl,$(@D)/sdc_$*.log)

low-power-views: $(LOW_POWER_VIEWS)/$(DESIGN)_slow.lib $(LOW_POWER_VIEWS)/$(DESIGN)_fast.lib \
  $(LOW_POWER_VIEWS)/$(DESIGN)_func.sdc $(LOW_POWER_VIEWS)/$(DESIGN)_shift.sdc $(LOW_POWER)/final/$(DESIGN).gds

# The project's own checks on the 1.5 layout
low-power-check-floorplan: $(LOW_POWER)/place/$(DESIGN).odb
	$(LOW_POWER_ENV) FLOORPLAN_DB=$(LOW_POWER)/floorplan/$(DESIGN).odb STAGE_IN=$< SLICE_MAP=$(LOW_POWER)/slices/reports/slices.tsv \
	  $(call run_layout,scripts/check_floorplan.tcl,$(LOW_POWER)/check_floorplan.log)

low-power-check-floorplan-final: $(LOW_POWER)/final/$(DESIGN).odb
	$(LOW_POWER_ENV) FLOORPLAN_DB=$(LOW_POWER)/floorplan/$(DESIGN).odb STAGE_IN=$< SLICE_MAP=$(LOW_POWER)/slices/reports/slices.tsv \
	  $(call run_layout,scripts/check_floorplan.tcl,$(LOW_POWER)/check_floorplan_final.log)

low-power-check-constraints: $(LOW_POWER)/place/$(DESIGN).odb
	@mkdir -p $(LOW_POWER)/checks
	@for mode in func shift; do \
	  $(LOW_POWER_ENV) STAGE_IN=$< MODE=$$mode REPORT=$(LOW_POWER)/checks/check_setup_$$mode.rpt \
	    $(call run_layout,scripts/check_constraints.tcl,$(LOW_POWER)/checks/constraints_$$mode.log) || exit 1; \
	  if grep -E '$(UNMATCHED_CONSTRAINT)' $(LOW_POWER)/checks/constraints_$$mode.log; then \
	    echo "check_constraints: FAIL, a constraint of mode $$mode matches nothing"; exit 1; \
	  fi; \
	done

low-power-equiv: $(LOW_POWER)/place/$(DESIGN).odb
	$(call prove_equal,$(LOW_POWER_RTL_LIST),$(LOW_POWER)/place/$(DESIGN).v,$(LOW_POWER)/checks/equiv)

low-power-early: $(LOW_POWER)/place/$(DESIGN).odb $(LOW_POWER_SRC)/design.json
	$(SIGNOFF) run $(LOW_POWER_CONFIG) -D low_power=$(LOW_POWER) -D revision=$(REVISION) --early $(LOW_POWER)/place/$(DESIGN).def \
	  -j $(THREADS) --out $(LOW_POWER)/checks/early

low-power-bench: $(LOW_POWER_SRC)/design.json
	$(SIGNOFF) run $(LOW_POWER_CONFIG) -D low_power=$(LOW_POWER) -D revision=$(REVISION) --only lock,design,bench,coverage,mutants \
	  -j $(THREADS) --out $(LOW_POWER)/checks/function

low-power-scan-shift: $(LOW_POWER)/final/$(DESIGN).odb
	$(call scan_shift,$(LOW_POWER)/final/$(DESIGN).v,$(LOW_POWER)/place/reports/scan_chains.rpt,$(LOW_POWER_SRC)/tests/scan/$(DESIGN)_scan_tb.sv,$(LOW_POWER)/checks)

# The four-state reset check on the final 1.5 netlist with the kit's cell models
low-power-xcheck-netlist: $(LOW_POWER)/final/$(DESIGN).odb
	@mkdir -p $(LOW_POWER)/checks/netlist
	@echo "Unknown control outputs after reset, on the 1.5 netlist"
	@$(call simulate_netlist,$(SIM_MODELS),$(SIM_CELLS),$(LOW_POWER)/final/$(DESIGN).v $(LOW_POWER_SRC)/tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(DESIGN)_xcheck_tb,,$(LOW_POWER)/checks/netlist/xcheck.log); \
	  status=$$?; \
	  grep -E '^(xcheck|XCHECK|ERROR)' $(LOW_POWER)/checks/netlist/xcheck.log | head -5; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(LOW_POWER)/checks/netlist/xcheck.log; then \
	    echo "xcheck: FAIL, see $(LOW_POWER)/checks/netlist/xcheck.log"; exit 1; \
	  fi

low-power-port-timing: $(LOW_POWER_VIEWS)/$(DESIGN)_slow.lib $(LOW_POWER_VIEWS)/$(DESIGN)_fast.lib scripts/port_timing.py
	$(call port_timing,$(LOW_POWER_VIEWS),$(LOW_POWER)/checks)

low-power-pin-edges: $(LOW_POWER_VIEWS)/$(DESIGN)_slow.lib scripts/pin_edges.py
	$(call pin_edges,$(LOW_POWER_VIEWS),$(LOW_POWER)/checks)

low-power-xcheck: $(LOW_POWER_SRC)/design.json
	$(call xcheck_run,$(LOW_POWER_RTL_FILES),$(LOW_POWER_SRC)/tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(LOW_POWER)/checks)

low-power-units: $(LOW_POWER_SRC)/design.json
	$(call unit_benches,$(LOW_POWER_RTL_FILES),$(LOW_POWER_SRC)/tests/units,$(LOW_POWER)/checks/units)

# Spare reach by function: every function within 150 um of every standard cell
LOW_POWER_SPARE_REPORT = python3 scripts/spare_report.py --def $(LOW_POWER)/final/$(DESIGN).def \
  $(foreach lef,$(SPARE_LEFS),--lef $(lef)) --mix $(GRADE_SPARE_FUNCTIONS) --max-distance 150

low-power-spare-report: $(LOW_POWER)/final/$(DESIGN).odb scripts/spare_report.py
	@mkdir -p $(LOW_POWER)/checks
	$(LOW_POWER_SPARE_REPORT) --report $(LOW_POWER)/checks/spare_report.rpt

check-low-power-spare-report: $(LOW_POWER)/final/$(DESIGN).odb scripts/spare_report.py
	@mkdir -p $(LOW_POWER)/checks
	@if $(LOW_POWER_SPARE_REPORT) --mark-used-near 'u_regs*' --function sdfrbpq --radius 150 \
	    --report $(LOW_POWER)/checks/spare_report_bad.rpt > /dev/null; then \
	  echo "check-low-power-spare-report: FAIL, the report passed with the flip-flop spares near the register file taken"; exit 1; \
	else \
	  echo "check-low-power-spare-report: PASS, the report fails with the flip-flop spares near the register file taken"; \
	fi

# Full sign-off of 1.5, after the project's own checks
LOW_POWER_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_low_power

low-power-signoff: low-power-views check-grade-pins low-power-check-floorplan low-power-check-floorplan-final \
  low-power-scan-shift low-power-xcheck low-power-units low-power-xcheck-netlist low-power-port-timing low-power-pin-edges low-power-spare-report \
  check-low-power-spare-report low-power-clock-slew check-clock-slew-fails
	$(SIGNOFF) run $(LOW_POWER_CONFIG) -D low_power=$(LOW_POWER) -D revision=$(REVISION) -j $(THREADS) \
	  --out $(LOW_POWER_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Power by class, unit and net, from what a sign-off run's power check read
# The power check runs in OpenROAD, so the breakdown does too, on the same files.
POWER_TOOL := openroad
power_breakdown = SIGNOFF_RUN=$(1) BREAKDOWN=$(2) PLATFORM_LIBS=$(PLATFORM)/lib \
  $(POWER_TOOL) -no_splash -no_init -exit -threads 1 scripts/power_breakdown.tcl > $(2).log 2>&1 || { tail -n 3 $(2).log; exit 1; }; \
  cat $(2).txt

low-power-breakdown:
	@mkdir -p $(LOW_POWER)/checks
	@$(call power_breakdown,$(LOW_POWER_SIGNOFF_OUT),$(LOW_POWER)/checks/power_breakdown)

revision-breakdown:
	@mkdir -p $(REVISION)/checks
	@$(call power_breakdown,$(REVISION_SIGNOFF_OUT),$(REVISION)/checks/power_breakdown)

# Picture of the 1.5 layout with the spare clusters marked (the picture draws no antenna diodes)
runs/spume_msd_low_power_layout.png: $(LOW_POWER)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	grep -o 'spare_c[0-9]*_[a-z0-9]*_[0-9]*' $(LOW_POWER)/spare_plan/spares.tcl | grep -v antennanp | sort -u > $(LOW_POWER)/final/spare_cells.txt
	LAYOUT_DEF=$(LOW_POWER)/final/$(DESIGN).def IMAGE=$(LOW_POWER)/final/picture \
	  $(call draw_layout,flow/picture.tcl,$(LOW_POWER)/final/picture.log)
	$(PYTHON_EXE) flow/picture.py --width 900 --mark $(LOW_POWER)/final/spare_cells.txt $(LOW_POWER)/final/picture.tsv $@

low-power-picture: runs/spume_msd_low_power_layout.png

# Small picture of the 1.5 layout coloured by unit, for the README
doc/spume_msd_low_power_layout.png: $(LOW_POWER)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	LAYOUT_DEF=$(LOW_POWER)/final/$(DESIGN).def IMAGE=$(LOW_POWER)/final/unit_picture \
	  $(call draw_layout,flow/picture.tcl,$(LOW_POWER)/final/unit_picture.log)
	$(PYTHON_EXE) flow/picture.py --width 640 $(LOW_POWER)/final/unit_picture.tsv $@

low-power-unit-picture: doc/spume_msd_low_power_layout.png

# Worst setup and hold of 1.3 and 1.5 by mode and corner, from the two sign-off runs of make signoff
low-power-timing:
	python3 scripts/timing_compare.py --before $(REVISION_SIGNOFF_OUT) --after $(LOW_POWER_SIGNOFF_OUT) \
	  --title "Worst slack of release 1.3 (before) and 1.5 (after) by mode and corner" \
	  --source "$(ECO_TIMING_SOURCE)" --out runs/15_low_power_timing.rst

# The spare plans of 1.4 and 1.5 must stay those of the release layouts on every build machine:
# the plan's sort runs numpy's x86-64-v3 kernels, since the AVX-512 ones order equal row
# distances otherwise and moved eleven spare cells of 1.5 (see scripts/spare_plan.py)
RELEASE_SPARE_PLANS := runs/release_spare_plans.sha256
SPARE_PLAN_FILES := $(GRADE)/spare_plan/spares.tcl $(LOW_POWER)/spare_plan/spares.tcl

release-spare-plans: $(SPARE_PLAN_FILES)
	{ echo "# Generated by make release-spare-plans: sha256 of the spare plans of 1.4 and 1.5 built from $$(git rev-parse --short HEAD)"; \
	  sha256sum $(SPARE_PLAN_FILES); } > $(RELEASE_SPARE_PLANS)

check-spare-plans: $(SPARE_PLAN_FILES)
	@if grep -v '^#' $(RELEASE_SPARE_PLANS) | sha256sum --quiet -c -; then \
	  echo "check-spare-plans: PASS, the spare plans match $(RELEASE_SPARE_PLANS)"; \
	else \
	  echo "check-spare-plans: FAIL, a spare plan differs from $(RELEASE_SPARE_PLANS)"; exit 1; \
	fi
	@python3 -c 'import sys; sys.path.insert(0, "scripts"); import spare_plan; spare_plan.check_kernels({"X86_V3": True, "X86_V4": True})' \
	  2>/dev/null && { echo "check-spare-plans: FAIL, the kernel check passed AVX-512 kernels"; exit 1; } || \
	  echo "check-spare-plans: PASS, the kernel check refuses AVX-512 kernels"

.PHONY: release-spare-plans check-spare-plans
