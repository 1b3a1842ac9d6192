# Spume-MSD build

DESIGN := spume_msd
THREADS := 8
LANES := 4
BUILD := build/$(DESIGN)
RTL_LIST := rtl/files.f
RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST))

include tools/tools.mk

# A speed grade's settings reach only its own stages, which name them in their recipes
unexport GRADE_SETTINGS

.PHONY: synth outline floorplan place groute cts route eco final gds views signoff check-floorplan clean FORCE

synth: $(BUILD)/synth/$(DESIGN).v $(BUILD)/synth/reports/cells.rpt
floorplan: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
groute: $(BUILD)/groute/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

# Write a stamp of the inputs' content, touching it only when that changes,
# so that a stage reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/settings.tcl constraints/$(DESIGN)_func.sdc

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl constraints/$(DESIGN)_func.sdc,LANES=$(LANES))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	@mkdir -p $(@D)/reports $(@D)/logs
	@echo "Synthesis at LANES = $(LANES)"
	$(call synthesize,$(RTL_LIST),$(LANES),0,$@.tmp,$(@D)/reports/flat_$(LANES).rpt,$(@D)/logs/synth.log)
	@mv $@.tmp $@

$(BUILD)/synth/reports/cells.rpt: $(BUILD)/synth/$(DESIGN).v
	@echo "Cell counts by unit at LANES = 4, and flat and by unit at LANES = 6 for comparison"
	$(call synthesize,$(RTL_LIST),4,1,-,$(@D)/units_4.rpt,$(BUILD)/synth/logs/units_4.log)
	$(call synthesize,$(RTL_LIST),6,0,-,$(@D)/flat_6.rpt,$(BUILD)/synth/logs/flat_6.log)
	$(call synthesize,$(RTL_LIST),6,1,-,$(@D)/units_6.rpt,$(BUILD)/synth/logs/units_6.log)
	@cat $(@D)/flat_4.rpt $(@D)/units_4.rpt $(@D)/flat_6.rpt $(@D)/units_6.rpt > $@
	@cat $@

# Outline that a netlist gives, derived once at RTL freeze and typed into flow/settings.tcl
outline: $(BUILD)/synth/$(DESIGN).v
	NETLIST=$< $(call run_layout,scripts/derive_outline.tcl,$(BUILD)/outline.log)

# Floorplan and power grid
$(BUILD)/floorplan/inputs.sha: FORCE
	$(call stamp,$(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(LAYOUT_COMMON))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha $(BUILD)/synth/$(DESIGN).v
	@mkdir -p $(@D)/reports
	NETLIST=$(BUILD)/synth/$(DESIGN).v STAGE_OUT=$@ REPORTS=$(@D)/reports \
	  $(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log)

# Later stages each start from the database of the one before
# Arguments: stage, stage before, more inputs, and for a speed grade its build folder, its
# common inputs and the environment that names its settings
define layout_stage
$(or $(4),$(BUILD))/$(1)/inputs.sha: FORCE
	$$(call stamp,$(or $(4),$(BUILD))/$(2)/$(DESIGN).odb flow/$(1).tcl $(or $(5),$(LAYOUT_COMMON)) $(3))

$(or $(4),$(BUILD))/$(1)/$(DESIGN).odb: $(or $(4),$(BUILD))/$(1)/inputs.sha $(or $(4),$(BUILD))/$(2)/$(DESIGN).odb
	@mkdir -p $$(@D)/reports
	@echo "Stage $(1)$(if $(4), of $(4))"
	$(6) STAGE_IN=$(or $(4),$(BUILD))/$(2)/$(DESIGN).odb STAGE_OUT=$$@ REPORTS=$$(@D)/reports \
	  $$(call run_layout,flow/$(1).tcl,$$(@D)/$(1).log)
endef

$(eval $(call layout_stage,pdn,floorplan))
$(eval $(call layout_stage,scan_swap,pdn))
$(eval $(call layout_stage,slices,scan_swap))
$(eval $(call layout_stage,place,slices,flow/scan_stitch.tcl flow/timing.tcl))
$(eval $(call layout_stage,groute,place))
$(eval $(call layout_stage,cts,place,tools/layout_hooks.tcl))
$(eval $(call layout_stage,route,cts))
$(eval $(call layout_stage,eco,route,flow/spef.tcl))

# The slice map comes with the slices stage's database
$(BUILD)/slices/reports/slices.tsv: $(BUILD)/slices/$(DESIGN).odb
	@test -f $@

# Fill, final checks and the final database
$(BUILD)/final/inputs.sha: FORCE
	$(call stamp,$(BUILD)/eco/$(DESIGN).odb $(BUILD)/slices/reports/slices.tsv flow/finish.tcl flow/spef.tcl $(LAYOUT_COMMON))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha $(BUILD)/eco/$(DESIGN).odb
	@mkdir -p $(@D)/reports
	@echo "Stage final"
	STAGE_IN=$(BUILD)/eco/$(DESIGN).odb STAGE_OUT=$@ REPORTS=$(@D)/reports \
	  SLICE_MAP=$(BUILD)/slices/reports/slices.tsv \
	  $(call run_layout,flow/finish.tcl,$(@D)/final.log)

# GDS with the kit's cell and memory layouts
KIT := $(PDK_ROOT)/ihp-sg13g2
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORIES := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
LAYOUT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach memory,$(MEMORIES),$(PLATFORM)/lef/$(memory).lef)
LAYOUT_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach memory,$(MEMORIES),$(KIT)/libs.ref/sg13g2_sram/gds/$(memory).gds)
LAYER_MAP := $(KIT)/libs.tech/klayout/tech/sg13g2.map

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/stream_gds.py
	@echo "Stream the GDS"
	$(call stream_gds,$(BUILD)/final/$(DESIGN).def,$(LAYOUT_LEFS),$(LAYOUT_GDS),$(LAYER_MAP),$@.tmp,$(BUILD)/final/gds.log)
	@mv $@.tmp $@

# Hand-off views, each corner in a session of its own
VIEWS := $(BUILD)/views

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb flow/views.tcl flow/spef.tcl constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	@echo "Views at the $* corner"
	STAGE_IN=$< VIEWS=$(@D) VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(@D)/views_$*.log)

# Constraints of each mode, each in a session of its own
$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/final/$(DESIGN).odb flow/mode_sdc.tcl constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	@echo "Constraints of the $* mode"
	STAGE_IN=$< VIEWS=$(@D) VIEW_MODE=$* $(call run_layout,flow/mode_sdc.tcl,$(@D)/sdc_$*.log)

views: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
  $(BUILD)/final/$(DESIGN).gds

$(BUILD)/groute/$(DESIGN).png: $(BUILD)/groute/$(DESIGN).odb flow/picture.tcl flow/picture.py
	LAYOUT_DEF=$(BUILD)/groute/$(DESIGN).def IMAGE=$(BUILD)/groute/picture \
	  $(call draw_layout,flow/picture.tcl,$(BUILD)/groute/picture.log)
	$(PYTHON_EXE) flow/picture.py --width 1600 $(BUILD)/groute/picture.tsv $@

groute: $(BUILD)/groute/$(DESIGN).png

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb STAGE_IN=$< SLICE_MAP=$(BUILD)/slices/reports/slices.tsv \
	  $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)

# Full sign-off of release 1.0, of the ECOs of 1.1 and 1.2, of the metal-only fix of 1.3, of the new layouts of
# 1.4 and 1.5 and of their ECOs 1.4.1 and 1.5.1, each after the project's own checks
# The final stage itself fails on a register outside its slice.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=

.PHONY: signoff-base

signoff-base: views check-floorplan scan-shift xcheck units port-timing pin-edges
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff: signoff-base flush-signoff spares-signoff revision-signoff grade-signoff low-power-signoff reset-fix-signoff \
  grade-reset-fix-signoff check-release-defs
	$(MAKE) revision-breakdown low-power-breakdown clock-slew-baseline

clean:
	rm -rf $(BUILD)

FORCE:

include checks.mk
include eco.mk
include spares.mk
include revision.mk
include grade.mk
include low_power.mk
include clock_slew.mk
include formal.mk
include bench_broken.mk
include reset_fix.mk
