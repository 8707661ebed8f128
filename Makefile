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
.PHONY: fourstate exact
fourstate:
	$(PYTHON) scripts/four_state_reset.py

# Units of the bit-exact listen path model against their RTL
exact:
	for unit in fft nco detector snr; do $(PYTHON) tests/exact/run_$$unit.py || exit 1; done

-include flow/flow.mk

# CONTINUOUS INTEGRATION
# Sources, bench, coverage and mutants by sign-off, the flow through global placement with its own checks, the early
# sign-off of the placed database and the floorplan check (in ci-place). The sign-off of the sources and the flow share
# no files, so make -j 3 runs them side by side.
.PHONY: ci ci-signoff
ci: ci-signoff fourstate exact check-selftest ci-place signoff-early

# CI places without the timing- and routability-driven modes (3 minutes against 24 for global placement), since its
# checks judge constraints, macros and supplies and not the placement's quality. It works in a variant of its own, so
# that a make signoff in the same checkout never starts from that placement.
ci: FLOW_VARIANT = ci
ci: FLOW_ARGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci-signoff:
	signoff run signoff/lrx_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# SIGN-OFF
# From a clean checkout: the flow to GDS, the whole sign-off run, then the own checks on the routed database, which
# run whatever the verdict. The target fails if either failed.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final
	status=0; signoff run signoff/lrx_top.toml --out build/signoff/lrx_top || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# SURVIVING MUTANTS AT THE PORTS
# Sign-off's mutants, then each survivor run again with every output port traced each core cycle and compared with
# the run with no mutant. Sign-off ends OPEN or FAIL while survivors remain, and the script fails on a missing result.
.PHONY: mutant-ports
mutant-ports:
	signoff run signoff/lrx_top.toml --only mutants --out build/signoff/mutants || test $$? -eq 1
	$(PYTHON) scripts/mutant_ports.py --mutants build/signoff/mutants/mutants --out build/mutant_ports
