# Spume-MSD broken copies of the RTL, which the bench must fail

BROKEN ?= build/broken

.PHONY: bench-broken

# Run a configuration's bench on a fresh copy of its sources with one broken patch applied
# The bench must fail, and some run must print each message (messages separated by semicolons).
# Arguments: name, source target, its folder variable, the sign-off variable, configuration,
# patch, messages
define broken_bench
	@echo "bench-broken: $(1), $(6) on the sources of $(5)"
	@rm -rf $(BROKEN)/$(1)
	@$(MAKE) -s $(2) $(3)=$(BROKEN)/$(1) > /dev/null
	@patch -s -p1 -d $(BROKEN)/$(1)/src < $(6)
	@$(SIGNOFF) run $(5) -D $(4)=$(BROKEN)/$(1) --only design,bench -j $(THREADS) \
	  --out $(BROKEN)/$(1)/checks > $(BROKEN)/$(1)/signoff.log 2>&1; \
	  grep -E '^(PASS|FAIL) +(design|bench) |^SIGNOFF' $(BROKEN)/$(1)/signoff.log || true
	@if ! grep -qE '^PASS +design ' $(BROKEN)/$(1)/signoff.log || ! grep -qE '^FAIL +bench ' $(BROKEN)/$(1)/signoff.log; then \
	  echo "bench-broken: FAIL, $(1) did not pass design and fail bench, see $(BROKEN)/$(1)/signoff.log"; exit 1; \
	fi
	@messages='$(7)'; IFS=';'; for message in $$messages; do \
	  runs=$$(grep -lF "$$message" $(BROKEN)/$(1)/checks/bench/run.*.log | sed 's|.*/run\.||; s|\.log$$||' | xargs); \
	  if [ -z "$$runs" ]; then \
	    echo "bench-broken: FAIL, no run of $(1) printed \"$$message\""; exit 1; \
	  fi; \
	  echo "bench-broken: $(1) fails in $$runs with \"$$message\""; \
	done

endef

# Repeat one run of a broken copy's bench with memories and variables starting at all ones, as
# the mutant runs do. The run must fail, and its log must match the pattern (an extended regular
# expression). Arguments: name, run, pattern
define broken_rerun_ones
	@echo "bench-broken: $(1), $(2) again from all ones"
	@command=$$(cat '$(BROKEN)/$(1)/checks/bench/run.$(2).log.cmd') || exit 1; \
	  (eval "$$command +verilator+rand+reset+1") > $(BROKEN)/$(1)/ones.log 2>&1; \
	  grep -E '^BENCH (PASS|FAIL)' $(BROKEN)/$(1)/ones.log || true
	@if ! grep -qE '^BENCH FAIL' $(BROKEN)/$(1)/ones.log || grep -qE '^BENCH PASS' $(BROKEN)/$(1)/ones.log; then \
	  echo "bench-broken: FAIL, $(1) did not fail $(2) from all ones, see $(BROKEN)/$(1)/ones.log"; exit 1; \
	fi
	@if ! grep -qE '$(3)' $(BROKEN)/$(1)/ones.log; then \
	  echo "bench-broken: FAIL, $(2) of $(1) from all ones printed nothing that matches \"$(3)\""; exit 1; \
	fi
	@echo "bench-broken: $(1) fails $(2) from all ones with \"$$(grep -m1 -oE '$(3)' $(BROKEN)/$(1)/ones.log)\""

endef

# The status clear acting a fabric_clk cycle late, on 1.2 and 1.3
CLEAR_LATE_MESSAGES := the read that first sees the state after E + 1 finds STATUS;once settled, expected
# A commit taken on the first edge after a core reset loaded in the second cycle after it
COMMIT_SECOND_MESSAGES := COMMIT_PENDING reads 0 a fabric cycle after the commit;soft-bit word does not match
# Every field of the active set but the LLR scale, or R0 alone, loaded in the second cycle after
# a core reset too, and every field but the scale loaded from a copy one core_clk cycle old
SET_LOAD_MESSAGES := soft-bit word does not match
# The snapshot released in the third write phase, so the first list after a core reset misses entries 12 to 15
# Here the memories start at zero, which already spoils the first list of four runs. From all ones,
# as in the mutant runs, only the core_reset run's empty list after a long segment shows it, so that
# run is repeated from all ones. Word 785 is the first after the long segment in its first pass.
LIST_PHASE_MESSAGES := soft-bit word does not match
LIST_PHASE_RUN := test=core_reset,seeds=0,3,cases=revision
LIST_PHASE_PATTERN := soft-bit word does not match: word 785 at cycle [0-9]+: expected 03000000,
# The second marker slot read as queued when only one marker waits. After a core reset the slot
# keeps the marker of the segment before it, so the first word of the core_reset run's last segment
# loses its upper half and its last drain (event 7216) waits for a word that never comes.
MARKER_SECOND_MESSAGES := watchdog: no progress for 20000 cycles at event 7216 of 7217

bench-broken:
	$(call broken_bench,status_clear_late_1.2,spares-src,SPARES,spares,$(SPARES_CONFIG),tests/broken/status_clear_late.patch,$(CLEAR_LATE_MESSAGES))
	$(call broken_bench,status_clear_late_1.3,revision-src,REVISION,revision,$(REVISION_CONFIG),tests/broken/status_clear_late.patch,$(CLEAR_LATE_MESSAGES))
	$(call broken_bench,commit_second_cycle_1.3,revision-src,REVISION,revision,$(REVISION_CONFIG),tests/broken/commit_second_cycle.patch,$(COMMIT_SECOND_MESSAGES))
	$(call broken_bench,radius_second_cycle_1.3,revision-src,REVISION,revision,$(REVISION_CONFIG),tests/broken/radius_second_cycle.patch,$(SET_LOAD_MESSAGES))
	$(call broken_bench,set_but_scale_second_cycle_1.3,revision-src,REVISION,revision,$(REVISION_CONFIG),tests/broken/set_but_scale_second_cycle.patch,$(SET_LOAD_MESSAGES))
	$(call broken_bench,set_but_scale_late_copy_1.3,revision-src,REVISION,revision,$(REVISION_CONFIG),tests/broken/set_but_scale_late_copy.patch,$(SET_LOAD_MESSAGES))
	$(call broken_bench,list_write_phase_1.3,revision-src,REVISION,revision,$(REVISION_CONFIG),tests/broken/list_write_phase.patch,$(LIST_PHASE_MESSAGES))
	$(call broken_rerun_ones,list_write_phase_1.3,$(LIST_PHASE_RUN),$(LIST_PHASE_PATTERN))
	$(call broken_bench,marker_second_any_1.3,revision-src,REVISION,revision,$(REVISION_CONFIG),tests/broken/marker_second_any.patch,$(MARKER_SECOND_MESSAGES))
	@echo "bench-broken: PASS, the bench fails on all eight broken copies"
