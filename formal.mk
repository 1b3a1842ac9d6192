# Spume-MSD unit proofs of the 1.3 RTL, run outside CI

FORMAL_JOBS ?= 4
FORMAL_TIMEOUT ?= 3600
FORMAL_OUT := build/formal

.PHONY: formal formal-broken

# Prove every property of tests/formal on the patched 1.3 sources
formal: $(REVISION_SRC)/design.json
	python3 scripts/formal_run.py --rtl $(REVISION_SRC)/rtl --out $(FORMAL_OUT)/proofs \
	  --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT) $(PROOFS)

# Run each proof on its broken copies, every one of which must fail
formal-broken: $(REVISION_SRC)/design.json
	python3 scripts/formal_run.py --rtl $(REVISION_SRC)/rtl --out $(FORMAL_OUT)/broken --broken \
	  --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT) $(PROOFS)
