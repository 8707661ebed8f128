PYTHON ?= python3

.PHONY: model bench

# REFERENCE MODEL AND CASES
model:
	$(PYTHON) model/gen_cases.py

# SIGN-OFF OF SOURCES
bench:
	signoff run signoff/lrx_top.toml --only lock,design,bench --out build/signoff/bench

-include flow/flow.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: bench
