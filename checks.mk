# Spume-MSD checks that CI runs

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CHECKS := $(BUILD)/checks

.PHONY: ci bench-signoff check-constraints check-feed-points equiv early feed-points picture pin-edges port-timing scan-shift xcheck

# Feed points of the static drop, written from the outline and strap settings
POWER_TABLE := signoff/$(DESIGN)_power.toml

feed-points:
	python3 scripts/feed_points.py --settings flow/settings.tcl --output $(POWER_TABLE)

# Fail when the committed feed points differ from what the settings give
check-feed-points:
	@mkdir -p $(CHECKS)
	@python3 scripts/feed_points.py --settings flow/settings.tcl --output $(CHECKS)/$(DESIGN)_power.toml
	@if cmp -s $(CHECKS)/$(DESIGN)_power.toml $(POWER_TABLE); then \
	  echo "check-feed-points: PASS, $(POWER_TABLE) matches flow/settings.tcl"; \
	else \
	  diff $(POWER_TABLE) $(CHECKS)/$(DESIGN)_power.toml | head -8; \
	  echo "check-feed-points: FAIL, $(POWER_TABLE) is stale; run make feed-points"; exit 1; \
	fi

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

# Kit models for simulation
SIM_MODELS := $(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach memory,$(MEMORIES),$(KIT)/libs.ref/sg13g2_sram/verilog/$(memory).v)
SIM_CELLS := $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Shift a pattern through every scan chain of a final netlist: netlist, chain report, bench, folder
# Each chain's length comes from the chain report of the layout.
chain_lengths = $(shell awk '$$1 ~ /^[0-9]+$$/ {printf "+chain_length%s=%s ", $$1, $$2}' $(1))

define scan_shift
	@mkdir -p $(4)
	@echo "Scan shift on $(1)"
	@$(call simulate_netlist,$(SIM_MODELS),$(SIM_CELLS),$(1) $(3),$(DESIGN)_scan_tb,$(call chain_lengths,$(2)),$(4)/scan_shift.log); \
	  status=$$?; \
	  grep -E '^(scan|SCAN|ERROR)' $(4)/scan_shift.log | grep -v 'cycles shifted'; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(4)/scan_shift.log; then \
	    echo "scan-shift: FAIL, see $(4)/scan_shift.log"; exit 1; \
	  fi
endef

scan-shift: $(BUILD)/final/$(DESIGN).odb tests/scan/$(DESIGN)_scan_tb.sv
	$(call scan_shift,$(BUILD)/final/$(DESIGN).v,$(BUILD)/place/reports/scan_chains.rpt,tests/scan/$(DESIGN)_scan_tb.sv,$(CHECKS))

# Fail on a control output left unknown after reset, in four states on the RTL: sources, bench, folder
define xcheck_run
	@mkdir -p $(3)
	@echo "Unknown control outputs after reset"
	@$(call simulate,$(SIM_MODELS),$(SIM_CELLS),$(1) $(2),$(DESIGN)_xcheck_tb,,$(3)/xcheck.log); \
	  status=$$?; \
	  grep -E '^(xcheck|XCHECK|ERROR)' $(3)/xcheck.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(3)/xcheck.log; then \
	    echo "xcheck: FAIL, see $(3)/xcheck.log"; exit 1; \
	  fi
endef

xcheck: tests/xcheck/$(DESIGN)_xcheck_tb.sv
	$(call xcheck_run,$(RTL_FILES),tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(CHECKS))

# Run every unit testbench in the simulator, failing if any of them fails: sources, bench folder, folder
# A bench passes only if the simulator ends cleanly and the bench prints its own PASS line.
define unit_benches
	@mkdir -p $(3)
	@failed=0; \
	benches="$(basename $(notdir $(wildcard $(2)/*_tb.sv)))"; \
	for bench in $$benches; do \
	  echo "units: running $$bench"; \
	  start=$$(date +%s); \
	  $(call simulate,$(SIM_MODELS),$(SIM_CELLS),$(1) $(2)/$$bench.sv,$$bench,,$(3)/$$bench.log); \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q "^$$bench: PASS" $(3)/$$bench.log \
	      && ! grep -q 'FAIL' $(3)/$$bench.log; then \
	    echo "units: PASS $$bench, $$seconds s"; \
	  else \
	    grep -E 'FAIL|FATAL|ERROR|Error' $(3)/$$bench.log | head -5; \
	    echo "units: FAIL $$bench (exit $$status), see $(3)/$$bench.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "units: $$(echo $$benches | wc -w) benches, $$failed failed"; \
	[ -n "$$benches" ] && [ $$failed -eq 0 ]
endef

.PHONY: units

units:
	$(call unit_benches,$(RTL_FILES),tests/units,$(CHECKS)/units)

# Everything CI runs, in order of cost
CI_CHECKS := check-feed-points bench-signoff check-flush-cases flush-bench check-spares-cases spares-bench check-revision-cases revision-bench place check-constraints check-floorplan equiv early \
  check-grade-description check-grade-description-fails grade-bench grade-place grade-check-constraints grade-check-floorplan grade-equiv grade-early \
  low-power-bench low-power-place low-power-check-constraints low-power-check-floorplan low-power-equiv low-power-early check-spare-plans \
  check-reset-fix-cases reset-fix-bench check-grade-reset-fix-description grade-reset-fix-bench

# Make stops at the first check that fails, so reaching the end means all passed
ci: $(CI_CHECKS)
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"

# Picture of the final layout for the README
doc/spume_msd_layout.png: $(BUILD)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	LAYOUT_DEF=$(BUILD)/final/$(DESIGN).def IMAGE=$(BUILD)/final/picture \
	  $(call draw_layout,flow/picture.tcl,$(BUILD)/final/picture.log)
	$(PYTHON_EXE) flow/picture.py --width 900 $(BUILD)/final/picture.tsv $@

picture: doc/spume_msd_layout.png

# Port timing of the hand-off Liberty against the port budgets, and the pins by edge: views, folder
define port_timing
	@mkdir -p $(2)
	@python3 scripts/port_timing.py slow=$(1)/$(DESIGN)_slow.lib fast=$(1)/$(DESIGN)_fast.lib $(3) \
	  > $(2)/port_timing.rpt; status=$$?; cat $(2)/port_timing.rpt; exit $$status
endef

define pin_edges
	@mkdir -p $(2)
	@python3 scripts/pin_edges.py $(1)/$(DESIGN).lef > $(2)/pin_edges.rpt; \
	  status=$$?; cat $(2)/pin_edges.rpt; exit $$status
endef

port-timing: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib scripts/port_timing.py
	$(call port_timing,$(VIEWS),$(CHECKS))

pin-edges: $(VIEWS)/$(DESIGN)_slow.lib scripts/pin_edges.py
	$(call pin_edges,$(VIEWS),$(CHECKS))
