# ----------------------------------------------------------------------------
# Makefile
# Davao-SCU build, check and sign-off targets
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
CONFIG       := signoff/davao_scu.toml
# Every flow session and the sign-off run use this many threads, since a
# run repeats exactly only at one count.
override NUM_CORES := 8
export NUM_CORES

.PHONY: all ci bench early floorplan-check signoff signoff-record print-threads clean

all: place

include mk/flow.mk
include mk/checks.mk
include mk/views.mk
include mk/model.mk
include mk/scan.mk
include mk/cosim.mk

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: place
	$(PYTHON_EXE) scripts/check_floorplan.py $(PLACED_ODB)

# Every stage to GDS, the full sign-off run and the own checks
signoff:
	bash scripts/signoff_checks.sh

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh

print-threads:
	@echo $(NUM_CORES)

clean:
	rm -rf build/flow build/signoff
