SHELL := /bin/bash
PYTHON ?= python3

.PHONY: model bench

# REFERENCE MODEL AND CASES
model:
	$(PYTHON) model/gen_cases.py

# STUDIES ON THE MODEL
# Detector sensitivity, timing and detections without a preamble on the bit-exact listen path (about 8 minutes), and
# the noise estimate behind the gains on the reference model (about a minute), from fixed seeds
.PHONY: detect-study noise-study
detect-study:
	$(PYTHON) model/detect_study.py

noise-study:
	$(PYTHON) model/noise_study.py

# SIGN-OFF OF SOURCES
bench:
	signoff run signoff/lrx_top.toml --only lock,design,bench --out build/signoff/bench

# OWN CHECKS
.PHONY: fourstate exact
fourstate:
	$(PYTHON) scripts/four_state_reset.py

# Units of the bit-exact listen path model against their RTL, and the LDPC extra symbol against the model's count
exact:
	for unit in fft nco detector snr cmul ldpc; do $(PYTHON) tests/exact/run_$$unit.py || exit 1; done

# SCAN_EN AND LAYOUT PICTURE ON THE ROUTED DATABASE
# Both modes hold scan_en by case analysis, so its own arrival at the scan flops is timed here in the shift mode with
# the case removed, one corner per session. CHECK_ODB on the command line names another routed database, and the SPEF
# beside it is read unless CHECK_SPEF names one.
.PHONY: scan-en-report scan-en-selftest layout-picture
ROUTED_ODB = $(if $(filter command line,$(origin CHECK_ODB)),$(CHECK_ODB),$(FINAL_ODB))
ROUTED_SPEF = $(or $(CHECK_SPEF),$(basename $(ROUTED_ODB)).spef)
SCAN_EN_RUN = $(ORFS) run NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/scripts/scan_en_arrival.tcl CHECK_ODB=$(ROUTED_ODB) \
	CHECK_SPEF=$(ROUTED_SPEF) CHECK_SDC=$(CURDIR)/$(SHIFT_SDC)
scan-en-report:
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/scan_en_arrival*.txt
	status=0; \
	$(SCAN_EN_RUN) CORNERS=slow RUN_LOG_NAME_STEM=scan_en_ss SCAN_EN_FILE=$(CURDIR)/$(REPORT_DIR)/scan_en_arrival_ss.txt || status=1; \
	$(SCAN_EN_RUN) CORNERS=fast RUN_LOG_NAME_STEM=scan_en_ff SCAN_EN_FILE=$(CURDIR)/$(REPORT_DIR)/scan_en_arrival_ff.txt || status=1; \
	cat $(REPORT_DIR)/scan_en_arrival_ss.txt $(REPORT_DIR)/scan_en_arrival_ff.txt > $(REPORT_DIR)/scan_en_arrival.txt || status=1; \
	exit $$status

# The report must fail when the SE pin of one scan flop is off the net
scan-en-selftest:
	mkdir -p $(REPORT_DIR)
	if $(SCAN_EN_RUN) CORNERS=slow RUN_LOG_NAME_STEM=scan_en_open SCAN_EN_OPEN=first \
		SCAN_EN_FILE=$(CURDIR)/$(REPORT_DIR)/scan_en_open.txt > $(REPORT_DIR)/scan_en_open.log 2>&1; then \
		echo "scan_en report passed a database with an open SE pin"; exit 1; fi
	grep '^FAIL: SE pins reached' $(REPORT_DIR)/scan_en_open.txt
	@echo "scan_en report self-test: PASS"

# Outlines, labelled macros, cell rows, faint wiring and straps, and the pins by side, from the GDS and DEF beside
# the database; kept under 300 kB
PICTURE_FILE ?= doc/images/lrx_top_routed.png
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
layout-picture:
	mkdir -p $(dir $(PICTURE_FILE))
	$(PICTURE_PYTHON) scripts/layout_picture.py --gds $(basename $(ROUTED_ODB)).gds --def $(basename $(ROUTED_ODB)).def \
		--lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef) --out $(PICTURE_FILE) --width 900 --max-bytes 300000

-include flow/flow.mk

# RESIDUAL CARRIER OFFSET
# The fine CFO estimate of the RTL against the model's, over 48 short frames at -18 dB and at 0 dB, held to the
# figures of the block plan (Carrier frequency offset); the bench's drift tolerance cannot tell them apart
.PHONY: precision
precision:
	$(PYTHON) model/long_frame.py check --out build/cfo_precision

# BENCH WITH ONE COMBINER MULTIPLIER
# Sign-off builds the bench at the default COMB_CMULS of 2. The runs with legacy frames and with late detections are
# run again at 1, the fewest that the requirements accept.
.PHONY: bench-cmuls1
bench-cmuls1:
	$(PYTHON) scripts/bench_cmuls.py --cmuls 1 --out build/bench_cmuls1 formats escalate

# CONTINUOUS INTEGRATION
# Sources, bench, coverage and mutants by sign-off, the flow through global placement with its own checks, the early
# sign-off of the placed database and the floorplan check (in ci-place). The sign-off of the sources and the flow share
# no files, so make -j 3 runs them side by side.
.PHONY: ci ci-signoff
ci: ci-signoff fourstate exact precision bench-cmuls1 check-selftest ci-place signoff-early

# CI places without the timing- and routability-driven modes (3 minutes against 24 for global placement), since its
# checks judge constraints, macros and supplies and not the placement's quality. It works in a variant of its own, so
# that a make signoff in the same checkout never starts from that placement.
ci: FLOW_VARIANT = ci
ci: FLOW_ARGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci-signoff:
	signoff run signoff/lrx_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# SIGN-OFF
# From a clean checkout: the flow to GDS with its ECO rounds, the whole sign-off run and the own checks, which run
# whatever the verdict. The target fails if anything failed.
.PHONY: signoff signoff-base
signoff:
	$(MAKE) --no-print-directory final
	status=0; $(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

signoff-base:
	signoff run signoff/lrx_top.toml --out build/signoff/lrx_top

# RELEASE
# The release bars on one configuration, then the hand-off views from the database that it signed off
RELEASE_CONFIG ?= lrx_top
RELEASE_VARIANT ?= base
.PHONY: release
release:
	signoff run signoff/$(RELEASE_CONFIG).toml --release --out build/signoff/release_$(RELEASE_VARIANT)
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(RELEASE_VARIANT) REPORT_DIR=build/reports/$(RELEASE_VARIANT) \
		VIEWS_DIR=build/views/$(RELEASE_VARIANT)

# SURVIVING MUTANTS AT THE PORTS
# Sign-off's mutants, then each survivor run again with every output port traced each core cycle and compared with
# the run with no mutant. Sign-off ends OPEN or FAIL while survivors remain, and the script fails on a missing result.
.PHONY: mutant-ports
mutant-ports:
	signoff run signoff/lrx_top.toml --only mutants --out build/signoff/mutants || test $$? -eq 1
	$(PYTHON) scripts/mutant_ports.py --mutants build/signoff/mutants/mutants --out build/mutant_ports
