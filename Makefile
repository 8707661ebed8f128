SHELL := /bin/bash
PYTHON ?= python3

.PHONY: model bench

# REFERENCE MODEL AND CASES
model:
	$(PYTHON) model/gen_cases.py

# SIGN-OFF OF SOURCES
bench:
	signoff run signoff/lrx_top.toml --only lock,design,bench --out build/signoff/bench

# OWN CHECKS
.PHONY: fourstate
fourstate:
	$(PYTHON) scripts/four_state_reset.py

-include flow/flow.mk

# CONTINUOUS INTEGRATION
# Sources, bench and mutants by sign-off, then the flow through global placement with its own checks, the early
# sign-off of the placed database and the floorplan check (in ci-place).
.PHONY: ci ci-signoff
ci: ci-signoff fourstate ci-place signoff-early

ci-signoff:
	signoff run signoff/lrx_top.toml --only lock,design,bench,mutants --out build/signoff/ci
