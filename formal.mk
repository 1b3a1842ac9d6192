# Spume-MSD unit proofs of the 1.3, 1.5, 1.4.1 and 1.5.1 RTL, run outside CI

FORMAL_JOBS ?= 4
FORMAL_TIMEOUT ?= 3600
FORMAL_OUT := build/formal

.PHONY: formal formal-broken

# Prove every property of tests/formal that fits the patched 1.3 sources
formal: $(REVISION_SRC)/design.json formal-clock-gate
	python3 scripts/formal_run.py --rtl $(REVISION_SRC)/rtl --release 1.3 --out $(FORMAL_OUT)/proofs \
	  --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT) $(PROOFS)

# Run each proof on its broken copies, every one of which must fail
formal-broken: $(REVISION_SRC)/design.json
	python3 scripts/formal_run.py --rtl $(REVISION_SRC)/rtl --release 1.3 --out $(FORMAL_OUT)/broken --broken \
	  --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT) $(PROOFS)

# Prove the units that the 1.5 patch touches, and its forced limit gates, on the 1.5 sources
LOW_POWER_PROOFS := build_start derotator_reset limit_gates list_store_index pad_flag pilot_select search_index \
  table_write tracker_angle

.PHONY: low-power-formal low-power-formal-broken

low-power-formal: $(LOW_POWER_SRC)/design.json formal-clock-gate
	python3 scripts/formal_run.py --rtl $(LOW_POWER_SRC)/rtl --release 1.5 --out $(FORMAL_OUT)/low_power/proofs \
	  --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT) $(LOW_POWER_PROOFS)

# The forced gates must show on broken copies of the 1.5 distance limit
low-power-formal-broken: $(LOW_POWER_SRC)/design.json
	python3 scripts/formal_run.py --rtl $(LOW_POWER_SRC)/rtl --release 1.5 --out $(FORMAL_OUT)/low_power/broken --broken \
	  --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT) limit_gates

# Prove every property that fits the sources of the reset-order fix, reset_pair among them
# The source targets stand in reset_fix.mk, which is read after this file.
.PHONY: reset-fix-formal reset-fix-formal-broken grade-reset-fix-formal grade-reset-fix-formal-broken

reset-fix-formal: reset-fix-src formal-clock-gate
	python3 scripts/formal_run.py --rtl $(FIX_SRC)/rtl --release 1.5.1 --out $(FORMAL_OUT)/reset_fix/proofs \
	  --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT)

grade-reset-fix-formal: grade-reset-fix-src formal-clock-gate
	python3 scripts/formal_run.py --rtl $(GRADE_FIX_BASE)/rtl --release 1.4.1 --out $(FORMAL_OUT)/grade_reset_fix/proofs \
	  --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT)

# Run the broken copies of reset_pair and of the proofs whose harnesses take the input stage's new port
RESET_FIX_BROKEN_PROOFS := build_start derotator_reset pad_flag pilot_select reset_pair tracker_angle

reset-fix-formal-broken: reset-fix-src
	python3 scripts/formal_run.py --rtl $(FIX_SRC)/rtl --release 1.5.1 --out $(FORMAL_OUT)/reset_fix/broken --broken \
	  --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT) $(RESET_FIX_BROKEN_PROOFS)

grade-reset-fix-formal-broken: grade-reset-fix-src
	python3 scripts/formal_run.py --rtl $(GRADE_FIX_BASE)/rtl --release 1.4.1 --out $(FORMAL_OUT)/grade_reset_fix/broken --broken \
	  --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT) $(RESET_FIX_BROKEN_PROOFS)

# Match the proofs' clock-gate model with the kit's cell in simulation
# The model carries the kit cell's name, so it is compiled from a renamed copy.
CLOCK_GATE_OUT := $(FORMAL_OUT)/clock_gate
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: formal-clock-gate

formal-clock-gate: tests/formal/common/sg13g2_slgcp_1.sv tests/formal/common/clock_gate_match_tb.sv
	@mkdir -p $(CLOCK_GATE_OUT)
	sed 's/^module sg13g2_slgcp_1 /module clock_gate_model /' tests/formal/common/sg13g2_slgcp_1.sv \
	  > $(CLOCK_GATE_OUT)/clock_gate_model.sv
	iverilog -g2012 -s clock_gate_match_tb -o $(CLOCK_GATE_OUT)/clock_gate_match.vvp \
	  tests/formal/common/clock_gate_match_tb.sv $(CLOCK_GATE_OUT)/clock_gate_model.sv \
	  $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v 2> $(CLOCK_GATE_OUT)/compile.log
	vvp -n $(CLOCK_GATE_OUT)/clock_gate_match.vvp > $(CLOCK_GATE_OUT)/clock_gate_match.log
	@grep '^clock_gate_match: ' $(CLOCK_GATE_OUT)/clock_gate_match.log
	@grep -q '^clock_gate_match: PASS' $(CLOCK_GATE_OUT)/clock_gate_match.log
