SHELL := /bin/bash
.DEFAULT_GOAL := help
export ROOT := $(CURDIR)

LEVELS := aec_slice aec_top
SIGNOFF_JOBS ?= 4

include $(wildcard tools/*.mk)
include $(wildcard mk/*.mk)

.PHONY: help ci function function-eco early signoff signoff-slice signoff-top signoff-top-eco unit

help:
	@echo "make ci        checks run on every landing (the README's test command)"
	@echo "make signoff   both levels and the top's ECO from a clean checkout to GDS, then the whole sign-off"
	@echo "make cases     regenerate the testbench cases from the reference model"

# FUNCTION
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/$$level.function || exit 1; \
	done

# The ECO's top on the patched RTL (mk/eco.mk)
function-eco: eco-rtl
	signoff run signoff/aec_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out build/signoff/aec_top_eco.function

# EARLY CONSTRAINT CHECKS
early: place-slice synth-top
	signoff run signoff/aec_slice.toml -j $(SIGNOFF_JOBS) --early build/aec_slice/place/aec_slice.def \
	  --out build/signoff/aec_slice.early
	signoff run signoff/aec_top.toml -j $(SIGNOFF_JOBS) --early build/aec_top/synth/aec_top.v \
	  --out build/signoff/aec_top.early

# CI
# Every step runs even when an earlier one fails, so one landing shows all misses
CI_STEPS := model-check unit function function-eco powerup-eco powerup-release powerup-rule powerup-stuck powerup-stuck-bad xcheck-eco \
  place-slice check-sdc-names \
  check-sdc-names-bad equiv-place-slice early check-floorplan check-floorplan-bad

ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    echo "ci: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step FAILED"; tail -25 build/ci/$$step.log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF
signoff: signoff-slice signoff-top signoff-top-eco checks checks-eco

# A whole run writes its figures to runs/signoff.csv, which is committed with the run's record
signoff-slice: final-slice
	signoff run signoff/aec_slice.toml -j $(SIGNOFF_JOBS) --record

signoff-top: final-top signoff-slice
	signoff run signoff/aec_top.toml -j $(SIGNOFF_JOBS) --record

# The ECO of release 1.3 on the frozen top's routed database
signoff-top-eco: final-top-eco signoff-slice eco-rtl
	signoff run signoff/aec_top_eco.toml -j $(SIGNOFF_JOBS) --record
