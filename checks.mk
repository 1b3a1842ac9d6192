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

# Shift a pattern through every scan chain of the final netlist
# Each chain's length comes from the stitch report of the placement stage.
SCAN_REPORT := $(BUILD)/place/reports/scan_chains.rpt
CHAIN_LENGTHS = $(shell awk '$$1 ~ /^[0-9]+$$/ {printf "+chain_length%s=%s ", $$1, $$2}' $(SCAN_REPORT))

scan-shift: $(BUILD)/final/$(DESIGN).odb tests/scan/$(DESIGN)_scan_tb.sv
	@mkdir -p $(CHECKS)
	@echo "Scan shift on the final netlist"
	@$(call simulate_netlist,$(SIM_MODELS),$(SIM_CELLS),$(BUILD)/final/$(DESIGN).v tests/scan/$(DESIGN)_scan_tb.sv,$(DESIGN)_scan_tb,$(CHAIN_LENGTHS),$(CHECKS)/scan_shift.log); \
	  status=$$?; \
	  grep -E '^(scan|SCAN|ERROR)' $(CHECKS)/scan_shift.log | grep -v 'cycles shifted'; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(CHECKS)/scan_shift.log; then \
	    echo "scan-shift: FAIL, see $(CHECKS)/scan_shift.log"; exit 1; \
	  fi

# Fail on a control output left unknown after reset, in four states on the RTL
xcheck: tests/xcheck/$(DESIGN)_xcheck_tb.sv
	@mkdir -p $(CHECKS)
	@echo "Unknown control outputs after reset"
	@$(call simulate,$(SIM_MODELS),$(SIM_CELLS),$(RTL_FILES) tests/xcheck/$(DESIGN)_xcheck_tb.sv,$(DESIGN)_xcheck_tb,,$(CHECKS)/xcheck.log); \
	  status=$$?; \
	  grep -E '^(xcheck|XCHECK|ERROR)' $(CHECKS)/xcheck.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(CHECKS)/xcheck.log; then \
	    echo "xcheck: FAIL, see $(CHECKS)/xcheck.log"; exit 1; \
	  fi

# Run every unit testbench in the simulator, failing if any of them fails
# A bench passes only if the simulator ends cleanly and the bench prints its own PASS line.
UNIT_BENCHES = $(basename $(notdir $(wildcard tests/units/*_tb.sv)))

.PHONY: units

units:
	@mkdir -p $(CHECKS)/units
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  echo "units: running $$bench"; \
	  start=$$(date +%s); \
	  $(call simulate,$(SIM_MODELS),$(SIM_CELLS),$(RTL_FILES) tests/units/$$bench.sv,$$bench,,$(CHECKS)/units/$$bench.log); \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q "^$$bench: PASS" $(CHECKS)/units/$$bench.log \
	      && ! grep -q 'FAIL' $(CHECKS)/units/$$bench.log; then \
	    echo "units: PASS $$bench, $$seconds s"; \
	  else \
	    grep -E 'FAIL|FATAL|ERROR|Error' $(CHECKS)/units/$$bench.log | head -5; \
	    echo "units: FAIL $$bench (exit $$status), see $(CHECKS)/units/$$bench.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "units: $(words $(UNIT_BENCHES)) benches, $$failed failed"; \
	[ $$failed -eq 0 ]

# Everything CI runs, in order of cost
CI_CHECKS := check-feed-points bench-signoff place check-constraints check-floorplan equiv early

# Make stops at the first check that fails, so reaching the end means all passed
ci: $(CI_CHECKS)
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"

# Picture of the final layout for the README
doc/spume_msd_layout.png: $(BUILD)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	LAYOUT_DEF=$(BUILD)/final/$(DESIGN).def IMAGE=$(BUILD)/final/picture \
	  $(call draw_layout,flow/picture.tcl,$(BUILD)/final/picture.log)
	$(PYTHON_EXE) flow/picture.py --width 900 $(BUILD)/final/picture.tsv $@

picture: doc/spume_msd_layout.png

# Port timing of the hand-off Liberty against the port budgets, and the pins by edge
port-timing: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib scripts/port_timing.py
	@mkdir -p $(CHECKS)
	@python3 scripts/port_timing.py slow=$(VIEWS)/$(DESIGN)_slow.lib fast=$(VIEWS)/$(DESIGN)_fast.lib \
	  > $(CHECKS)/port_timing.rpt; status=$$?; cat $(CHECKS)/port_timing.rpt; exit $$status

pin-edges: $(VIEWS)/$(DESIGN)_slow.lib scripts/pin_edges.py
	@mkdir -p $(CHECKS)
	@python3 scripts/pin_edges.py $(VIEWS)/$(DESIGN).lef > $(CHECKS)/pin_edges.rpt; \
	  status=$$?; cat $(CHECKS)/pin_edges.rpt; exit $$status

