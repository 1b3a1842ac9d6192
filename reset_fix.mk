# Spume-MSD releases 1.5.1 and 1.4.1: the reset-order fix, a functional ECO on the routed databases of 1.5 and 1.4

RESET_FIX_DIR := eco/reset_order
# The RTL patch can be left out, which gives the 1.5 and 1.3 RTL with the fix's tests.
RESET_FIX_RTL_PATCH ?= $(RESET_FIX_DIR)/rtl.patch
RESET_FIX_TEST_PATCH ?= $(RESET_FIX_DIR)/tests.patch
# The unit benches' patch connects the new ports and checks the register file's side.
RESET_FIX_UNITS_PATCH := $(RESET_FIX_DIR)/units.patch
RESET_FIX_BEFORE := $(ECO_RTL_PATCH) $(ECO_TEST_PATCH) $(CLEAR_RTL_PATCH) $(CLEAR_TEST_PATCH) \
  $(REVISION_DIR)/rtl.patch $(REVISION_TEST_PATCH)
RESET_FIX_SOURCES = $(shell find $(FLUSH_COPY) -type f -not -path '*__pycache__*' | sort) scripts/eco_copy.py

# Copy the sources and apply patches in order: folder, patches
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r --parents $(FLUSH_COPY) $(1)
	$(foreach patch_file,$(2),patch -s -p1 -d $(1) < $(patch_file) &&) true
	python3 scripts/eco_copy.py $(1)
endef

# Release 1.5.1: the 1.5 sources with the fix
FIX ?= build/$(DESIGN)_reset_fix
FIX_SRC := $(FIX)/src
FIX_CONFIG := signoff/$(DESIGN)_reset_fix.toml
FIX_RTL_LIST := $(FIX_SRC)/files.f
FIX_RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(FIX_RTL_LIST))
FIX_PATCHES = $(RESET_FIX_BEFORE) $(LOW_POWER_DIR)/rtl.patch $(RESET_FIX_RTL_PATCH) $(RESET_FIX_UNITS_PATCH) $(RESET_FIX_TEST_PATCH)
FIX_VIEWS := $(FIX)/views

# Release 1.4.1: the 1.3 sources with the fix, described at 160 MHz
GRADE_FIX ?= build/$(DESIGN)_160_reset_fix
GRADE_FIX_BASE := $(GRADE_FIX)/base
GRADE_FIX_SRC := $(GRADE_FIX)/src
GRADE_FIX_CONFIG := signoff/$(DESIGN)_160_reset_fix.toml
GRADE_FIX_RTL_LIST := $(GRADE_FIX_BASE)/files.f
GRADE_FIX_RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(GRADE_FIX_RTL_LIST))
GRADE_FIX_PATCHES = $(RESET_FIX_BEFORE) $(RESET_FIX_RTL_PATCH) $(RESET_FIX_UNITS_PATCH) $(RESET_FIX_TEST_PATCH)
GRADE_FIX_VIEWS := $(GRADE_FIX)/views

.PHONY: reset-fix-src reset-fix-cases check-reset-fix-cases reset-fix-bench reset-fix-synth reset-fix-patch reset-fix-final reset-fix-views \
  reset-fix-check-floorplan reset-fix-scan-shift reset-fix-xcheck reset-fix-units reset-fix-xcheck-netlist \
  reset-fix-port-timing reset-fix-pin-edges reset-fix-spare-report reset-fix-clock-slew reset-fix-signoff \
  reset-fix-picture reset-fix-unit-picture reset-fix-timing \
  grade-reset-fix-src grade-reset-fix-bench grade-reset-fix-synth grade-reset-fix-patch grade-reset-fix-final \
  grade-reset-fix-views grade-reset-fix-check-floorplan grade-reset-fix-scan-shift grade-reset-fix-xcheck \
  grade-reset-fix-units grade-reset-fix-xcheck-netlist grade-reset-fix-port-timing grade-reset-fix-pin-edges \
  grade-reset-fix-spare-report grade-reset-fix-signoff grade-reset-fix-picture grade-reset-fix-timing \
  check-grade-reset-fix-description

# Patched copies of the sources
$(FIX)/src.sha: FORCE
	$(call stamp,$(RESET_FIX_SOURCES) $(FIX_PATCHES),rtl=$(RESET_FIX_RTL_PATCH))

$(FIX_SRC)/design.json: $(FIX)/src.sha
	@echo "Patch a copy of the sources for 1.5.1"
	$(call patched_copy,$(FIX_SRC),$(FIX_PATCHES))

reset-fix-src: $(FIX_SRC)/design.json

$(GRADE_FIX)/src.sha: FORCE
	$(call stamp,$(RESET_FIX_SOURCES) $(GRADE_FIX_PATCHES) scripts/grade_description.py,rtl=$(RESET_FIX_RTL_PATCH) period=$(GRADE_PERIOD))

$(GRADE_FIX_SRC)/design.json: $(GRADE_FIX)/src.sha
	@echo "Patch a copy of the sources for 1.4.1"
	$(call patched_copy,$(GRADE_FIX_BASE),$(GRADE_FIX_PATCHES))
	@mkdir -p $(@D)
	python3 scripts/grade_description.py write --start $(GRADE_FIX_BASE)/design.json --core-period $(GRADE_PERIOD) --out $@.tmp
	@mv $@.tmp $@

grade-reset-fix-src: $(GRADE_FIX_SRC)/design.json

# The 1.4.1 description differs from the 1.3 copy's with the fix only in the clocks
check-grade-reset-fix-description: $(GRADE_FIX_SRC)/design.json
	python3 scripts/grade_description.py check --start $(GRADE_FIX_BASE)/design.json \
	  --limits signoff/$(DESIGN)_160.limits.toml $<

# Cases of the fix's test, written by the patched generator into tests/cases
RESET_FIX_CASES := reset_order

reset-fix-cases: $(FIX_SRC)/design.json
	cd $(FIX_SRC) && python3 model/gen_cases.py --out $(CURDIR)/tests/cases --only $(RESET_FIX_CASES)

check-reset-fix-cases: $(FIX_SRC)/design.json
	@rm -rf $(FIX)/checks/cases
	@mkdir -p $(FIX)/checks/cases
	@cd $(FIX_SRC) && python3 model/gen_cases.py --out $(abspath $(FIX))/checks/cases --only $(RESET_FIX_CASES) > /dev/null
	@for case in $(RESET_FIX_CASES); do \
	  if diff -r $(FIX)/checks/cases/$$case tests/cases/$$case > /dev/null; then \
	    echo "check-reset-fix-cases: PASS, tests/cases/$$case matches the 1.5.1 generator"; \
	  else \
	    echo "check-reset-fix-cases: FAIL, tests/cases/$$case is stale; run make reset-fix-cases"; exit 1; \
	  fi; \
	done

# Bench, coverage and mutants of the patched copies
reset-fix-bench: $(FIX_SRC)/design.json
	$(SIGNOFF) run $(FIX_CONFIG) -D fix=$(FIX) -D low_power=$(LOW_POWER) --only lock,design,bench,coverage,mutants \
	  -j $(THREADS) --out $(FIX)/checks/function

grade-reset-fix-bench: $(GRADE_FIX_SRC)/design.json
	$(SIGNOFF) run $(GRADE_FIX_CONFIG) -D fix=$(GRADE_FIX) -D grade=$(GRADE) --only lock,design,bench,coverage,mutants \
	  -j $(THREADS) --out $(GRADE_FIX)/checks/function

# Synthesis of the fixed RTL, each as its release was synthesized
$(FIX)/synth/inputs.sha: $(FIX_SRC)/design.json FORCE
	$(call stamp,$(FIX_RTL_LIST) $(FIX_RTL_FILES) tools/synth.tcl constraints/$(DESIGN)_func.sdc,LANES=$(LANES) threads=$(THREADS))

$(FIX)/synth/$(DESIGN).v: $(FIX)/synth/inputs.sha
	@mkdir -p $(@D)/reports $(@D)/logs
	@echo "Synthesis of the 1.5.1 RTL at LANES = $(LANES)"
	$(call synthesize,$(FIX_RTL_LIST),$(LANES),0,$@.tmp,$(@D)/reports/flat_$(LANES).rpt,$(@D)/logs/synth.log)
	@mv $@.tmp $@
	@cat $(@D)/reports/flat_$(LANES).rpt

reset-fix-synth: $(FIX)/synth/$(DESIGN).v

$(GRADE_FIX)/synth/inputs.sha: $(GRADE_FIX_SRC)/design.json FORCE
	$(call stamp,$(GRADE_FIX_RTL_LIST) $(GRADE_FIX_RTL_FILES) tools/synth.tcl constraints/$(DESIGN)_func.sdc \
	  $(GRADE_SYNTH_CLOCKS),LANES=$(LANES) effort=$(GRADE_EFFORT) threads=$(THREADS))

$(GRADE_FIX)/synth/$(DESIGN).v: $(GRADE_FIX)/synth/inputs.sha
	@mkdir -p $(@D)/reports $(@D)/logs
	@echo "Synthesis of the 1.4.1 RTL for the 160 MHz grade at LANES = $(LANES)"
	$(call synthesize,$(GRADE_FIX_RTL_LIST),$(LANES),0,$@.tmp,$(@D)/reports/flat_$(LANES).rpt,$(@D)/logs/synth.log,$(GRADE_SYNTH_CLOCKS),$(GRADE_EFFORT))
	@mv $@.tmp $@
	@cat $(@D)/reports/flat_$(LANES).rpt

grade-reset-fix-synth: $(GRADE_FIX)/synth/$(DESIGN).v

# Layout patch: the changed cones against the release's final netlist
# Arguments: build folder, release folder
define fix_patch
$(1)/patch/inputs.sha: FORCE
	$$(call stamp,$(1)/synth/$(DESIGN).v $(2)/final/$(DESIGN).v scripts/eco_patch.py)

$(1)/patch/eco_patch.tcl: $(1)/patch/inputs.sha $(1)/synth/$(DESIGN).v $(2)/final/$(DESIGN).odb
	@mkdir -p $$(@D)
	@echo "Compute the layout patch of $(1)"
	python3 scripts/eco_patch.py --new $(1)/synth/$(DESIGN).v --prefix fix_ \
	  --layout $(2)/final/$(DESIGN).v $$(foreach lib,$$(ECO_LIBERTY),--liberty $$(lib)) \
	  --tcl $$@.tmp --report $$(@D)/eco_patch.rpt
	@mv $$@.tmp $$@
endef

$(eval $(call fix_patch,$(FIX),$(LOW_POWER)))
$(eval $(call fix_patch,$(GRADE_FIX),$(GRADE)))

reset-fix-patch: $(FIX)/patch/eco_patch.tcl
grade-reset-fix-patch: $(GRADE_FIX)/patch/eco_patch.tcl

# Functional ECO on the release's final database, then fill and final checks by the flow's own stage
# The functional stage repairs timing with every cell of the release held, so the flow's timing
# ECO stage, which may resize and move any cell, is not run. The release's own global route
# overflow is left out of the count, and new loads on nets that keep loads of the release take
# a buffer of their own beside the driver.
FIX_ECO_ENV := ECO_ROUTE_BASELINE=1 ECO_TAP_BUFFER=sg13g2_buf_2

# Arguments: build folder, release folder, common inputs, environment, release name
define fix_layout
$(1)/functional/inputs.sha: FORCE
	$$(call stamp,$(1)/patch/eco_patch.tcl $(2)/final/$(DESIGN).odb flow/functional_eco.tcl flow/eco_common.tcl \
	  flow/spef.tcl $(3),$(FIX_ECO_ENV))

$(1)/functional/$(DESIGN).odb: $(1)/functional/inputs.sha $(1)/patch/eco_patch.tcl $(2)/final/$(DESIGN).odb
	@mkdir -p $$(@D)/reports
	@echo "Stage functional ECO of $(5)"
	$(4) $(FIX_ECO_ENV) ECO_PATCH=$(1)/patch/eco_patch.tcl STAGE_IN=$(2)/final/$(DESIGN).odb STAGE_OUT=$$@ REPORTS=$$(@D)/reports \
	  $$(call run_layout,flow/functional_eco.tcl,$$(@D)/functional.log)

$(1)/final/inputs.sha: FORCE
	$$(call stamp,$(1)/functional/$(DESIGN).odb $(2)/slices/reports/slices.tsv flow/finish.tcl flow/spef.tcl $(3))

$(1)/final/$(DESIGN).odb: $(1)/final/inputs.sha $(1)/functional/$(DESIGN).odb $(2)/slices/reports/slices.tsv
	@mkdir -p $$(@D)/reports
	@echo "Stage final of $(5)"
	$(4) STAGE_IN=$(1)/functional/$(DESIGN).odb STAGE_OUT=$$@ REPORTS=$$(@D)/reports \
	  SLICE_MAP=$(2)/slices/reports/slices.tsv $$(call run_layout,flow/finish.tcl,$$(@D)/final.log)

$(1)/final/$(DESIGN).gds: $(1)/final/$(DESIGN).odb flow/stream_gds.py
	@echo "Stream the GDS of $(5)"
	$$(call stream_gds,$(1)/final/$(DESIGN).def,$$(LAYOUT_LEFS),$$(LAYOUT_GDS),$$(LAYER_MAP),$$@.tmp,$(1)/final/gds.log)
	@mv $$@.tmp $$@

# Hand-off views, a corner or a mode a session
$(1)/views/$(DESIGN)_%.lib: $(1)/final/$(DESIGN).odb flow/views.tcl flow/spef.tcl $(3)
	@mkdir -p $$(@D)
	@echo "Views of $(5) at the $$* corner"
	$(4) STAGE_IN=$$< VIEWS=$$(@D) VIEW_CORNER=$$* $$(call run_layout,flow/views.tcl,$$(@D)/views_$$*.log)

$(1)/views/$(DESIGN)_%.sdc: $(1)/final/$(DESIGN).odb flow/mode_sdc.tcl $(3)
	@mkdir -p $$(@D)
	$(4) STAGE_IN=$$< VIEWS=$$(@D) VIEW_MODE=$$* $$(call run_layout,flow/mode_sdc.tcl,$$(@D)/sdc_$$*.log)
endef

$(eval $(call fix_layout,$(FIX),$(LOW_POWER),$(LOW_POWER_COMMON),$(LOW_POWER_ENV),1.5.1))
$(eval $(call fix_layout,$(GRADE_FIX),$(GRADE),$(GRADE_COMMON),$(GRADE_ENV),1.4.1))

reset-fix-final: $(FIX)/final/$(DESIGN).gds
grade-reset-fix-final: $(GRADE_FIX)/final/$(DESIGN).gds

reset-fix-views: $(FIX_VIEWS)/$(DESIGN)_slow.lib $(FIX_VIEWS)/$(DESIGN)_fast.lib \
  $(FIX_VIEWS)/$(DESIGN)_func.sdc $(FIX_VIEWS)/$(DESIGN)_shift.sdc $(FIX)/final/$(DESIGN).gds

grade-reset-fix-views: $(GRADE_FIX_VIEWS)/$(DESIGN)_slow.lib $(GRADE_FIX_VIEWS)/$(DESIGN)_fast.lib \
  $(GRADE_FIX_VIEWS)/$(DESIGN)_func.sdc $(GRADE_FIX_VIEWS)/$(DESIGN)_shift.sdc $(GRADE_FIX)/final/$(DESIGN).gds

# The project's own checks on the two layouts and their sources
reset-fix-check-floorplan: $(FIX)/final/$(DESIGN).odb
	$(LOW_POWER_ENV) FLOORPLAN_DB=$(LOW_POWER)/floorplan/$(DESIGN).odb STAGE_IN=$< SLICE_MAP=$(LOW_POWER)/slices/reports/slices.tsv \
	  $(call run_layout,scripts/check_floorplan.tcl,$(FIX)/check_floorplan.log)

grade-reset-fix-check-floorplan: $(GRADE_FIX)/final/$(DESIGN).odb
	$(GRADE_ENV) FLOORPLAN_DB=$(GRADE)/floorplan/$(DESIGN).odb STAGE_IN=$< SLICE_MAP=$(GRADE)/slices/reports/slices.tsv \
	  $(call run_layout,scripts/check_floorplan.tcl,$(GRADE_FIX)/check_floorplan.log)

reset-fix-scan-shift: $(FIX)/final/$(DESIGN).odb
	$(call scan_shift,$(FIX)/final/$(DESIGN).v,$(FIX)/functional/reports/scan_chains.rpt,$(FIX_SRC)/tests/scan/$(DESIGN)_scan_tb.sv,$(FIX)/checks)

grade-reset-fix-scan-shift: $(GRADE_FIX)/final/$(DESIGN).odb
	$(call scan_shift,$(GRADE_FIX)/final/$(DESIGN).v,$(GRADE_FIX)/functional/reports/scan_chains.rpt,$(GRADE_FIX_BASE)/tests/scan/$(DESIGN)_scan_tb.sv,$(GRADE_FIX)/checks)

reset-fix-xcheck: $(FIX_SRC)/design.json
	$(call xcheck_run,$(FIX_RTL_FILES),$(FIX_SRC)/tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(FIX)/checks)

grade-reset-fix-xcheck: $(GRADE_FIX_SRC)/design.json
	$(call xcheck_run,$(GRADE_FIX_RTL_FILES),$(GRADE_FIX_BASE)/tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(GRADE_FIX)/checks)

reset-fix-units: $(FIX_SRC)/design.json
	$(call unit_benches,$(FIX_RTL_FILES),$(FIX_SRC)/tests/units,$(FIX)/checks/units)

grade-reset-fix-units: $(GRADE_FIX_SRC)/design.json
	$(call unit_benches,$(GRADE_FIX_RTL_FILES),$(GRADE_FIX_BASE)/tests/units,$(GRADE_FIX)/checks/units)

# The four-state reset check on a final netlist with the kit's cell models: netlist, bench, checks folder
define xcheck_netlist
	@mkdir -p $(3)/netlist
	@echo "Unknown control outputs after reset, on $(1)"
	@$(call simulate_netlist,$(SIM_MODELS),$(SIM_CELLS),$(1) $(2),$(DESIGN)_xcheck_tb,,$(3)/netlist/xcheck.log); \
	  status=$$?; \
	  grep -E '^(xcheck|XCHECK|ERROR)' $(3)/netlist/xcheck.log | head -5; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(3)/netlist/xcheck.log; then \
	    echo "xcheck: FAIL, see $(3)/netlist/xcheck.log"; exit 1; \
	  fi
endef

reset-fix-xcheck-netlist: $(FIX)/final/$(DESIGN).odb
	$(call xcheck_netlist,$(FIX)/final/$(DESIGN).v,$(FIX_SRC)/tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(FIX)/checks)

grade-reset-fix-xcheck-netlist: $(GRADE_FIX)/final/$(DESIGN).odb
	$(call xcheck_netlist,$(GRADE_FIX)/final/$(DESIGN).v,$(GRADE_FIX_BASE)/tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(GRADE_FIX)/checks)

reset-fix-port-timing: $(FIX_VIEWS)/$(DESIGN)_slow.lib $(FIX_VIEWS)/$(DESIGN)_fast.lib scripts/port_timing.py
	$(call port_timing,$(FIX_VIEWS),$(FIX)/checks)

grade-reset-fix-port-timing: $(GRADE_FIX_VIEWS)/$(DESIGN)_slow.lib $(GRADE_FIX_VIEWS)/$(DESIGN)_fast.lib scripts/port_timing.py
	$(call port_timing,$(GRADE_FIX_VIEWS),$(GRADE_FIX)/checks,--core-period $(GRADE_PERIOD))

reset-fix-pin-edges: $(FIX_VIEWS)/$(DESIGN)_slow.lib scripts/pin_edges.py
	$(call pin_edges,$(FIX_VIEWS),$(FIX)/checks)

grade-reset-fix-pin-edges: $(GRADE_FIX_VIEWS)/$(DESIGN)_slow.lib scripts/pin_edges.py
	$(call pin_edges,$(GRADE_FIX_VIEWS),$(GRADE_FIX)/checks)

# Spare reach by function, which the new cells must leave as in the release
FIX_SPARE_REPORT = python3 scripts/spare_report.py $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
  --mix $(GRADE_SPARE_FUNCTIONS) --max-distance 150

reset-fix-spare-report: $(FIX)/final/$(DESIGN).odb scripts/spare_report.py
	@mkdir -p $(FIX)/checks
	$(FIX_SPARE_REPORT) --def $(FIX)/final/$(DESIGN).def --report $(FIX)/checks/spare_report.rpt

grade-reset-fix-spare-report: $(GRADE_FIX)/final/$(DESIGN).odb scripts/spare_report.py
	@mkdir -p $(GRADE_FIX)/checks
	$(FIX_SPARE_REPORT) --def $(GRADE_FIX)/final/$(DESIGN).def --report $(GRADE_FIX)/checks/spare_report.rpt

# Clock slew of the 1.5.1 tree against the limit of 1.5
reset-fix-clock-slew: $(FIX)/final/$(DESIGN).odb
	$(call clock_slew_pairs,$<,$(FIX)/checks,$(CLOCK_SLEW_FUNC_SDC),$(CLOCK_SLEW_SHIFT_SDC),SLEW_LIMIT=$(CLOCK_SLEW_LIMIT),$@)

# Full sign-off of 1.5.1 and 1.4.1, after the project's own checks
FIX_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_reset_fix
GRADE_FIX_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_160_reset_fix

reset-fix-signoff: reset-fix-views reset-fix-check-floorplan reset-fix-scan-shift reset-fix-xcheck reset-fix-units \
  reset-fix-xcheck-netlist reset-fix-port-timing reset-fix-pin-edges reset-fix-spare-report reset-fix-clock-slew
	$(SIGNOFF) run $(FIX_CONFIG) -D fix=$(FIX) -D low_power=$(LOW_POWER) -j $(THREADS) --out $(FIX_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

grade-reset-fix-signoff: grade-reset-fix-views check-grade-reset-fix-description grade-reset-fix-check-floorplan \
  grade-reset-fix-scan-shift grade-reset-fix-xcheck grade-reset-fix-units grade-reset-fix-xcheck-netlist \
  grade-reset-fix-port-timing grade-reset-fix-pin-edges grade-reset-fix-spare-report
	$(SIGNOFF) run $(GRADE_FIX_CONFIG) -D fix=$(GRADE_FIX) -D grade=$(GRADE) -j $(THREADS) --out $(GRADE_FIX_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Pictures of the two layouts with the cells that the ECO added marked
runs/spume_msd_reset_fix_layout.png: $(FIX)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	LAYOUT_DEF=$(FIX)/final/$(DESIGN).def IMAGE=$(FIX)/final/picture \
	  $(call draw_layout,flow/picture.tcl,$(FIX)/final/picture.log)
	$(PYTHON_EXE) flow/picture.py --width 900 --mark $(FIX)/functional/reports/added_cells.txt \
	  $(FIX)/final/picture.tsv $@

reset-fix-picture: runs/spume_msd_reset_fix_layout.png

runs/spume_msd_160_reset_fix_layout.png: $(GRADE_FIX)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	LAYOUT_DEF=$(GRADE_FIX)/final/$(DESIGN).def IMAGE=$(GRADE_FIX)/final/picture \
	  $(call draw_layout,flow/picture.tcl,$(GRADE_FIX)/final/picture.log)
	$(PYTHON_EXE) flow/picture.py --width 900 --mark $(GRADE_FIX)/functional/reports/added_cells.txt \
	  $(GRADE_FIX)/final/picture.tsv $@

grade-reset-fix-picture: runs/spume_msd_160_reset_fix_layout.png

# Worst setup and hold before and after each ECO, from the sign-off runs of make signoff
reset-fix-timing:
	python3 scripts/timing_compare.py --before $(LOW_POWER_SIGNOFF_OUT) --after $(FIX_SIGNOFF_OUT) \
	  --title "Worst slack of release 1.5 (before) and 1.5.1 (after) by mode and corner" \
	  --source "$(ECO_TIMING_SOURCE)" --out runs/17_reset_fix_timing.rst

grade-reset-fix-timing:
	python3 scripts/timing_compare.py --before $(GRADE_SIGNOFF_OUT) --after $(GRADE_FIX_SIGNOFF_OUT) \
	  --title "Worst slack of release 1.4 (before) and 1.4.1 (after) by mode and corner" \
	  --source "$(ECO_TIMING_SOURCE)" --out runs/17_grade_reset_fix_timing.rst

# Small picture of the 1.5.1 layout coloured by unit, for the README
doc/spume_msd_reset_fix_layout.png: $(FIX)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	LAYOUT_DEF=$(FIX)/final/$(DESIGN).def IMAGE=$(FIX)/final/unit_picture \
	  $(call draw_layout,flow/picture.tcl,$(FIX)/final/unit_picture.log)
	$(PYTHON_EXE) flow/picture.py --width 640 $(FIX)/final/unit_picture.tsv $@

reset-fix-unit-picture: doc/spume_msd_reset_fix_layout.png
