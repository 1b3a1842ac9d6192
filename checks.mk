# Spume-MSD checks that CI runs

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CHECKS := $(BUILD)/checks

.PHONY: ci bench-signoff check-constraints equiv early picture

# Bench, lock, design description and mutants
bench-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CHECKS)/function

# Fail on a gap in the constraints of either mode, or one that matches nothing
check-constraints: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(CHECKS)
	@for mode in func shift; do \
	  STAGE_IN=$< MODE=$$mode REPORT=$(CHECKS)/check_setup_$$mode.rpt \
	    $(call run_layout,scripts/check_constraints.tcl,$(CHECKS)/constraints_$$mode.log) || exit 1; \
	  if grep -E '$(UNMATCHED_CONSTRAINT)' $(CHECKS)/constraints_$$mode.log; then \
	    echo "check_constraints: FAIL, a constraint of mode $$mode matches nothing"; exit 1; \
	  fi; \
	done

# Prove the placed netlist equal to the RTL
equiv: $(BUILD)/place/$(DESIGN).odb
	$(call prove_equal,$(RTL_LIST),$(BUILD)/place/$(DESIGN).v,$(CHECKS)/equiv)

# Constraints and taps of the placed design in every mode and corner
early: $(BUILD)/place/$(DESIGN).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def -j $(THREADS) --out $(CHECKS)/early

# Everything CI runs, in order of cost
CI_CHECKS := bench-signoff place check-constraints check-floorplan equiv early

# Make stops at the first check that fails, so reaching the end means all passed
ci: $(CI_CHECKS)
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"

# Picture of the final layout for the README
doc/spume_msd_layout.png: $(BUILD)/final/$(DESIGN).odb flow/picture.tcl
	LAYOUT_DEF=$(BUILD)/final/$(DESIGN).def IMAGE=$@ IMAGE_WIDTH=900 \
	  $(call draw_layout,flow/picture.tcl,$(BUILD)/final/picture.log)

picture: doc/spume_msd_layout.png
