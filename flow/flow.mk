# PHYSICAL DESIGN FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lrx_top/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the project's list goes on make's command line.
# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to DFFHQN and DFFLQN, which the scan swap turns into SDFH and SDFL.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
# ORFS's makefile is not safe for parallel make (its 2_1_floorplan.sdc has no rule of its own and appears only as a
# side effect of the floorplan step), so it runs serially under make -j, and the threads come from NUM_CORES.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' $(FLOW_ARGS)

PLACED_ODB = $(FLOW_RESULTS)/3_5_place_dp.odb
GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds

.PHONY: synth floorplan place global-place cts route final ci-place check-floorplan flow-checks timing-report layout-image scan-sim signoff-early \
	flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(GLOBAL_PLACED_ODB)

place:
	$(ORFS) $(PLACED_ODB)

cts:
	$(ORFS) cts

# Detailed routing grew to 48.8 GB with glibc's allocator (run r07, 12 threads; 49 GB on 8 threads in r06), most of it
# freed worker memory that the allocator kept; jemalloc, where the machine has it, returns it
ROUTE_CORES ?= 12
ROUTE_ALLOCATOR = $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 /lib/x86_64-linux-gnu/libjemalloc.so.2))
route:
	$(if $(ROUTE_ALLOCATOR),LD_PRELOAD=$(ROUTE_ALLOCATOR)) $(ORFS) NUM_CORES=$(ROUTE_CORES) route

# Fill, extraction, final reports and the merged GDS, then the ECO on the routed database
final: route
	$(ORFS) finish
	$(ORFS) gds
	$(MAKE) --no-print-directory eco eco2 eco3 eco4

# ECO ON THE ROUTED DATABASE
# The ECO runs once for each new 6_report.log. ORFS's report and GDS steps then rewrite the 6_final files from its
# database, and the pre-ECO files stay beside them as 6_final_pre_eco.*, from which a run that stopped half way starts
# again. The edits and incremental global routing write 6_eco_placed.odb, and detailed routing runs in a session of
# its own on it, without the libraries' timing graph and the parasitics (run r08's ECO peaked at 47.2 GB with them in
# one session), and a run stopped in routing starts again there. ECO_STOP=route stops before detailed routing, and
# ECO_START=route resumes there. The thread count is pinned, so that the ECO repeats exactly.
# The ECO times on extracted parasitics, where only the new wires are estimated, so it keeps margins of its own in
# place of the flow's, which cover the global-route estimate's error. On run r08 the flow's extraction read the same
# worst setup (+33.6 ps) and hold (-2.4 ps at FF) as sign-off, and a 10 ps hold margin there took 493 buffers for
# 458 endpoints, whose rerouting left 1,038 violations after the router's first pass; the margins cover the new wires.
ECO_MARGINS = SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5 SLEW_MARGIN=10 CAP_MARGIN=10
# The ECO's detailed routing reads the whole routed design, so it takes the router's threads and allocator
ECO_CORES = $(ROUTE_CORES)
ECO_RUN = $(if $(ROUTE_ALLOCATOR),LD_PRELOAD=$(ROUTE_ALLOCATOR)) $(ORFS) run NUM_CORES=$(ECO_CORES) $(ECO_MARGINS)
ECO_PRE = $(FLOW_RESULTS)/6_final_pre_eco
ECO_STARTED = $(FLOW_RESULTS)/6_eco.started
ECO_PLACED = $(FLOW_RESULTS)/6_eco_placed.done
ECO_DONE = $(FLOW_RESULTS)/6_eco.done
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/lrx_top/$(FLOW_VARIANT)
ECO_FIGURES = $(ECO_REPORTS)/6_eco_figures.rpt
ECO_STOP ?=
ECO_START ?=
ECO_MEASURE = $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl ECO_FIGURES=$(ECO_FIGURES)

.PHONY: eco
eco: $(ECO_DONE)

$(ECO_DONE): $(FLOW_WORK)/logs/asap7/lrx_top/$(FLOW_VARIANT)/6_report.log
	if [ ! -f $(ECO_STARTED) ]; then \
		for kind in odb spef gds sdc v def; do cp $(FLOW_RESULTS)/6_final.$$kind $(ECO_PRE).$$kind || exit 1; done; \
		mkdir -p $(ECO_REPORTS) && rm -f $(ECO_FIGURES) && \
		$(ECO_MEASURE) RUN_LOG_NAME_STEM=6_eco_before_shift CHECK_ODB=$(ECO_PRE).odb CHECK_SPEF=$(ECO_PRE).spef \
			CHECK_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_LABEL="before ECO, shift" && \
		rm -f $(ECO_PLACED) && touch $(ECO_STARTED); \
	fi
	if [ -z "$(ECO_START)" ] && [ ! -f $(ECO_PLACED) ]; then \
		$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_STOP=route && touch $(ECO_PLACED) || exit 1; \
	fi
	if [ -n "$(ECO_STOP)" ]; then echo "eco: stopped before detailed routing, the ECO is not complete"; exit 1; fi
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_route ECO_START=route
	cp $(ECO_PRE).sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(ORFS) NUM_CORES=$(ECO_CORES) do-6_report do-gds
	cp $(ECO_PRE).sdc $(FLOW_RESULTS)/6_final.sdc
	$(ECO_MEASURE) RUN_LOG_NAME_STEM=6_eco_after_func CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
		CHECK_SDC= ECO_LABEL="after ECO, func with shift budgets"
	$(ECO_MEASURE) RUN_LOG_NAME_STEM=6_eco_after_shift CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
		CHECK_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_LABEL="after ECO, shift"
	cat $(ECO_REPORTS)/6_eco_changes.rpt $(ECO_REPORTS)/6_eco_before.rpt $(ECO_FIGURES) > $(ECO_REPORTS)/6_eco.rpt
	cat $(ECO_REPORTS)/6_eco.rpt
	rm -f $(ECO_STARTED) $(ECO_PLACED)
	touch $@

# SECOND ECO ROUND
# Run when the first round's extraction still shows a setup or hold miss. It starts from that round's routed and
# extracted database (kept as 6_eco1.*) and repairs without the clock trim. On run r09 the first round moved a macro
# gate off a leaf net of the tree, and the whole net was routed again, so 139 register clock pins below it came more
# than 10 ps earlier at FF (up to 50 ps) than the round had timed, and five hold paths failed there (-27.4 ps).
ECO2_PRE = $(FLOW_RESULTS)/6_eco1
ECO2_STARTED = $(FLOW_RESULTS)/6_eco2.started
ECO2_PLACED = $(FLOW_RESULTS)/6_eco2_placed.done
ECO2_DONE = $(FLOW_RESULTS)/6_eco2.done
ECO2_RUN = $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_NAME=6_eco2 ECO_INPUT=$(ECO2_PRE) ECO_TRIM=0
.PHONY: eco2
eco2: $(ECO2_DONE)

$(ECO2_DONE): $(ECO_DONE)
	if [ ! -f $(ECO2_STARTED) ] && ! awk '/^after ECO,/ { for (i = 1; i < NF; i++) \
		if (($$i == "setup" || $$i == "hold") && $$(i + 1) + 0 < 0) miss = 1 } END { exit !miss }' $(ECO_FIGURES); then \
		echo "eco2: no setup or hold miss after the first round"; touch $@; exit 0; \
	fi; \
	if [ ! -f $(ECO2_STARTED) ]; then \
		for kind in odb spef gds sdc v def; do cp $(FLOW_RESULTS)/6_final.$$kind $(ECO2_PRE).$$kind || exit 1; done; \
		rm -f $(ECO2_PLACED) && touch $(ECO2_STARTED); \
	fi; \
	if [ ! -f $(ECO2_PLACED) ]; then \
		$(ECO2_RUN) RUN_LOG_NAME_STEM=6_eco2 ECO_STOP=route && touch $(ECO2_PLACED) || exit 1; \
	fi; \
	$(ECO2_RUN) RUN_LOG_NAME_STEM=6_eco2_route ECO_START=route || exit 1; \
	cp $(ECO2_PRE).sdc $(FLOW_RESULTS)/6_1_fill.sdc && \
	$(ORFS) NUM_CORES=$(ECO_CORES) do-6_report do-gds && \
	cp $(ECO2_PRE).sdc $(FLOW_RESULTS)/6_final.sdc && \
	$(ECO_MEASURE) RUN_LOG_NAME_STEM=6_eco2_after_func CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
		CHECK_SDC= ECO_LABEL="after ECO round 2, func with shift budgets" && \
	$(ECO_MEASURE) RUN_LOG_NAME_STEM=6_eco2_after_shift CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
		CHECK_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_LABEL="after ECO round 2, shift" && \
	cat $(ECO_REPORTS)/6_eco2_changes.rpt $(ECO_REPORTS)/6_eco2_before.rpt $(ECO_FIGURES) > $(ECO_REPORTS)/6_eco2.rpt && \
	cat $(ECO_REPORTS)/6_eco2.rpt && \
	rm -f $(ECO2_STARTED) $(ECO2_PLACED) && touch $(ECO_DONE) && touch $@

# ELECTRICAL ROUND
# Run r17's sign-off read 66.6 ps of clock slew at TT on three registers of u_combiner's MMSE engine, against a
# limit of 60, where the flow's repairs had met every slew limit on their own estimate. The round gives the register
# clock pins that exceed ECO_CLOCK_SLEW_SS at SS by the flow's extraction a clock buffer of their own beside their
# leaf buffer (flow/eco_electrical.tcl); 63 ps at SS sits below 60 ps at TT by the ratio of the two corners on those
# pins. With no such pin the round stops before its routing and leaves the database as it is (run r20).
# Each later round's report step rewrites 6_report.log, on which the first round's stamp depends, so a round's
# end touches the earlier rounds' stamps again, in order, and a later make finds the rounds done.
ECO3_PRE = $(FLOW_RESULTS)/6_eco3_pre
ECO3_STARTED = $(FLOW_RESULTS)/6_eco3.started
ECO3_PLACED = $(FLOW_RESULTS)/6_eco3_placed.done
ECO3_DONE = $(FLOW_RESULTS)/6_eco3.done
ECO3_NONE = $(FLOW_RESULTS)/6_eco3_none.txt
ECO3_RUN = $(ECO_RUN) ECO_NAME=6_eco3 ECO_INPUT=$(ECO3_PRE) ECO_TRIM=0
ECO3_SLEW_SS = 63
.PHONY: eco3
eco3: $(ECO3_DONE)

$(ECO3_DONE): $(ECO2_DONE)
	if [ ! -f $(ECO3_STARTED) ]; then \
		for kind in odb spef gds sdc v def; do cp $(FLOW_RESULTS)/6_final.$$kind $(ECO3_PRE).$$kind || exit 1; done; \
		rm -f $(ECO3_PLACED) && touch $(ECO3_STARTED); \
	fi; \
	if [ ! -f $(ECO3_PLACED) ]; then \
		rm -f $(ECO3_NONE) && \
		$(ECO3_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_electrical.tcl ECO_CLOCK_SLEW_SS=$(ECO3_SLEW_SS) \
			RUN_LOG_NAME_STEM=6_eco3 ECO_STOP=route || exit 1; \
		if [ -f $(ECO3_NONE) ]; then \
			echo "eco3: $$(cat $(ECO3_NONE)), the round is not needed"; \
			rm -f $(ECO3_STARTED) && touch $(ECO_DONE) && touch $(ECO2_DONE) && touch $@; exit 0; \
		fi; \
		touch $(ECO3_PLACED); \
	fi; \
	if [ -n "$(ECO_STOP)" ]; then echo "eco3: stopped before detailed routing, the round is not complete"; exit 1; fi; \
	$(ECO3_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco3_route ECO_START=route || exit 1; \
	cp $(ECO3_PRE).sdc $(FLOW_RESULTS)/6_1_fill.sdc && \
	$(ORFS) NUM_CORES=$(ECO_CORES) do-6_report do-gds && \
	cp $(ECO3_PRE).sdc $(FLOW_RESULTS)/6_final.sdc && \
	$(ECO_MEASURE) RUN_LOG_NAME_STEM=6_eco3_after_func CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
		CHECK_SDC= ECO_LABEL="after electrical round, func with shift budgets" && \
	$(ECO_MEASURE) RUN_LOG_NAME_STEM=6_eco3_after_shift CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
		CHECK_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_LABEL="after electrical round, shift" && \
	cat $(ECO_REPORTS)/6_eco3_changes.rpt $(ECO_REPORTS)/6_eco3_before.rpt $(ECO_FIGURES) > $(ECO_REPORTS)/6_eco3.rpt && \
	cat $(ECO_REPORTS)/6_eco3.rpt && \
	rm -f $(ECO3_STARTED) $(ECO3_PLACED) && touch $(ECO_DONE) && touch $(ECO2_DONE) && touch $@

# HOLD ROUND AFTER THE ELECTRICAL ROUND
# Run when the electrical round's extraction shows a setup or hold miss. In run r19 the far registers of two split
# leaf nets moved their scan neighbours' SI pins 1.2 ps under hold at FF. The round starts from the electrical
# round's routed and extracted database (kept as 6_eco4_pre.*) and repairs as the second round does, without the
# clock trim.
ECO4_PRE = $(FLOW_RESULTS)/6_eco4_pre
ECO4_STARTED = $(FLOW_RESULTS)/6_eco4.started
ECO4_PLACED = $(FLOW_RESULTS)/6_eco4_placed.done
ECO4_DONE = $(FLOW_RESULTS)/6_eco4.done
ECO4_RUN = $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_NAME=6_eco4 ECO_INPUT=$(ECO4_PRE) ECO_TRIM=0
.PHONY: eco4
eco4: $(ECO4_DONE)

$(ECO4_DONE): $(ECO3_DONE)
	if [ ! -f $(ECO4_STARTED) ] && ! awk '/^after electrical round,/ { for (i = 1; i < NF; i++) \
		if (($$i == "setup" || $$i == "hold") && $$(i + 1) + 0 < 0) miss = 1 } END { exit !miss }' $(ECO_FIGURES); then \
		echo "eco4: no setup or hold miss after the electrical round"; touch $@; exit 0; \
	fi; \
	if [ ! -f $(ECO4_STARTED) ]; then \
		for kind in odb spef gds sdc v def; do cp $(FLOW_RESULTS)/6_final.$$kind $(ECO4_PRE).$$kind || exit 1; done; \
		rm -f $(ECO4_PLACED) && touch $(ECO4_STARTED); \
	fi; \
	if [ ! -f $(ECO4_PLACED) ]; then \
		$(ECO4_RUN) RUN_LOG_NAME_STEM=6_eco4 ECO_STOP=route && touch $(ECO4_PLACED) || exit 1; \
	fi; \
	$(ECO4_RUN) RUN_LOG_NAME_STEM=6_eco4_route ECO_START=route || exit 1; \
	cp $(ECO4_PRE).sdc $(FLOW_RESULTS)/6_1_fill.sdc && \
	$(ORFS) NUM_CORES=$(ECO_CORES) do-6_report do-gds && \
	cp $(ECO4_PRE).sdc $(FLOW_RESULTS)/6_final.sdc && \
	$(ECO_MEASURE) RUN_LOG_NAME_STEM=6_eco4_after_func CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
		CHECK_SDC= ECO_LABEL="after hold round, func with shift budgets" && \
	$(ECO_MEASURE) RUN_LOG_NAME_STEM=6_eco4_after_shift CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
		CHECK_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_LABEL="after hold round, shift" && \
	cat $(ECO_REPORTS)/6_eco4_changes.rpt $(ECO_REPORTS)/6_eco4_before.rpt $(ECO_FIGURES) > $(ECO_REPORTS)/6_eco4.rpt && \
	cat $(ECO_REPORTS)/6_eco4.rpt && \
	rm -f $(ECO4_STARTED) $(ECO4_PLACED) && touch $(ECO_DONE) && touch $(ECO2_DONE) && touch $(ECO3_DONE) && touch $@

# CI: through global placement, then constraints, macros and supplies on the placed database
ci-place: global-place
	$(MAKE) --no-print-directory flow-checks FLOW_VARIANT=$(FLOW_VARIANT) CHECK_ODB=$(GLOBAL_PLACED_ODB)
	$(MAKE) --no-print-directory check-floorplan FLOW_VARIANT=$(FLOW_VARIANT) CHECK_ODB=$(GLOBAL_PLACED_ODB)

CHECK_ODB ?= $(PLACED_ODB)
# The flow's SDC is the functional one with the scan controls free, and every endpoint must be constrained by it.
# With scan_en held at 1, OpenSTA passes no edge through a clock gate, so the registers behind the macro and Viterbi
# gates read as unclocked in shift; sign-off's early run times them, and here the shift SDC is only checked for matches.
FLOW_SDC = constraints/lrx_top_func.sdc
SHIFT_SDC = constraints/lrx_top_shift.sdc
CHECK_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl CHECK_ODB=$(CHECK_ODB)
flow-checks:
	$(CHECK_RUN) RUN_LOG_NAME_STEM=checks_flow CHECK_SDC=$(CURDIR)/$(FLOW_SDC) CHECK_ENDPOINTS=1
	$(CHECK_RUN) RUN_LOG_NAME_STEM=checks_shift CHECK_SDC=$(CURDIR)/$(SHIFT_SDC) CHECK_ENDPOINTS=0

REPORT_SDC ?= constraints/lrx_top_func.sdc
timing-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(basename $(notdir $(CHECK_ODB))) \
		CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CURDIR)/$(REPORT_SDC)

# Picture of the layout for the documents, kept under 300 kB
IMAGE_FILE ?= doc/images/lrx_top_placed.png
IMAGE_WIDTH ?= 900
IMAGE_KIND ?= placed
layout-image:
	mkdir -p $(dir $(IMAGE_FILE))
	CHECK_ODB=$(CHECK_ODB) IMAGE_FILE=$(IMAGE_FILE) IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_KIND=$(IMAGE_KIND) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/layout_image.tcl
	test $$(stat -c %s $(IMAGE_FILE)) -lt 300000

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(CHECK_ODB) --config flow/config.mk \
		$(foreach setting,$(FLOW_CHECK_VARS),--set $(setting))

# Scan shift through every chain, on the routed database, or on another given as SCAN_DB
SCAN_DB ?= $(FINAL_ODB)
scan-sim:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_DB) --chains $(FLOW_RESULTS)/scan_chains.txt --work build/scan/sim

signoff-early: global-place
	signoff run signoff/lrx_top.toml --early $(patsubst $(CURDIR)/%,%,$(GLOBAL_PLACED_ODB)) --out build/signoff/early

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports

# OWN TARGET CHECKS ON THE ROUTED DATABASE
# Each corner is timed in a session of its own, since with both loaded the fast corner's clock arrivals are mixed
# with the slow corner's.
REPORT_DIR = build/reports
SCHEDULE = flow/skew_schedule.tsv
PORT_PATTERNS = $(shell awk '$$2 == "ports" {print $$3}' $(SCHEDULE))
# On a database before routing give ARRIVAL_SPEF= (empty): the script then estimates from the global routes
ARRIVAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
ARRIVAL_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_arrivals.tcl CHECK_ODB=$(FINAL_ODB) \
	CHECK_SDC=$(CURDIR)/constraints/lrx_top_func.sdc CHECK_SPEF=$(ARRIVAL_SPEF) PORT_PATTERNS='$(PORT_PATTERNS)'

.PHONY: clock-report cell-report check-routed own-checks
clock-report:
	mkdir -p $(REPORT_DIR)
	$(ARRIVAL_RUN) CORNERS=slow RUN_LOG_NAME_STEM=clock_arrivals_ss ARRIVALS_FILE=$(CURDIR)/$(REPORT_DIR)/arrivals_ss.txt
	$(ARRIVAL_RUN) CORNERS=fast RUN_LOG_NAME_STEM=clock_arrivals_ff ARRIVALS_FILE=$(CURDIR)/$(REPORT_DIR)/arrivals_ff.txt
	set -o pipefail; python3 scripts/clock_report.py --schedule $(SCHEDULE) --arrivals ss=$(REPORT_DIR)/arrivals_ss.txt \
		--arrivals ff=$(REPORT_DIR)/arrivals_ff.txt | tee $(REPORT_DIR)/clock_report.txt

cell-report:
	mkdir -p $(REPORT_DIR)
	set -o pipefail; openroad -python -exit scripts/cell_report.py --odb $(FINAL_ODB) | tee $(REPORT_DIR)/cell_report.txt

check-routed:
	mkdir -p $(REPORT_DIR)
	set -o pipefail; openroad -python -exit scripts/check_floorplan.py --routed --odb $(FINAL_ODB) --config flow/config.mk \
		$(foreach setting,$(FLOW_CHECK_VARS),--set $(setting)) | tee $(REPORT_DIR)/check_routed.txt

# The clock report on its own cases: one must pass and three must fail
CLOCK_CASES = tests/cases/clock_report
.PHONY: check-selftest
check-selftest:
	python3 scripts/clock_report.py --schedule $(CLOCK_CASES)/schedule.tsv --arrivals ss=$(CLOCK_CASES)/arrivals_good.txt
	for case in late_port unclocked wide_skew; do \
		if python3 scripts/clock_report.py --schedule $(CLOCK_CASES)/schedule.tsv \
			--arrivals ss=$(CLOCK_CASES)/arrivals_$$case.txt; then echo "clock report passed the bad case $$case"; exit 1; fi; \
	done
	@echo "clock report self-test: PASS"

# Every own check runs, whatever an earlier one gave; the target fails if any failed
own-checks:
	$(MAKE) --no-print-directory -k clock-report cell-report check-routed scan-sim fourstate exact precision

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, both modes' SDC and the clock report, then each view read
# back by the tool that uses it. Each corner's Liberty is written in a session of its own, since with both corners
# loaded the fast view takes the slow clock-to-output. ASAP7 has one extraction model, so one SPEF serves both
# corners.
VIEWS_DIR = build/views
VIEWS_REPORT_DIR = $(REPORT_DIR)/views
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl CHECK_ODB=$(FINAL_ODB) LRX_VIEWS=1 \
	CHECK_SDC=$(CURDIR)/constraints/lrx_top_func.sdc CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)
VIEW_READ = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/read_views.tcl VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) \
	VIEW_REPORT_DIR=$(CURDIR)/$(VIEWS_REPORT_DIR)
VIEW_READ_TIMING = $(VIEW_READ) VIEW_CHECK=timing CORNERS='slow fast'
CLOCK_REPORT_ARGS = --schedule $(SCHEDULE) --reasons doc/clock.rst --arrivals ss=$(REPORT_DIR)/arrivals_ss.txt \
	--arrivals ff=$(REPORT_DIR)/arrivals_ff.txt

.PHONY: views views-write views-read views-selftest
views: views-write
	$(MAKE) --no-print-directory views-read

# A clock report with misses is still handed over; a report that could not be made stops the target
views-write:
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/lrx_top*
	$(VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	cp $(FINAL_GDS) $(VIEWS_DIR)/lrx_top.gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/lrx_top.spef
	cp constraints/lrx_top_func.sdc constraints/lrx_top_shift.sdc $(VIEWS_DIR)/
	rm -f $(REPORT_DIR)/clock_report.txt
	$(MAKE) --no-print-directory clock-report || grep -q '^clock report: FAIL (' $(REPORT_DIR)/clock_report.txt
	python3 scripts/clock_report.py $(CLOCK_REPORT_ARGS) > $(VIEWS_DIR)/lrx_top_clock_report.txt || \
		grep -q '^clock report: FAIL (' $(VIEWS_DIR)/lrx_top_clock_report.txt
	cat $(VIEWS_DIR)/lrx_top_clock_report.txt
	ls -l $(VIEWS_DIR)

# check_setup without its input-delay check, which flow/read_views.tcl replaces: the resets have no input delay and
# are bounded by set_max_delay. The shift mode also leaves out the unconstrained-endpoint check, since with scan_en
# held at 1 no edge passes a clock gate and the endpoints behind the macro and Viterbi gates are untimed (see FLOW_SDC
# above; 4,743 endpoints in run r07).
VIEW_CHECKS_FUNC = -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
VIEW_CHECKS_SHIFT = -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
views-read:
	mkdir -p $(VIEWS_REPORT_DIR)
	rm -f $(VIEWS_REPORT_DIR)/pins_*.txt
	$(VIEW_READ) VIEW_CHECK=abstract RUN_LOG_NAME_STEM=views_read_abstract
	$(VIEW_READ_TIMING) VIEW_SDC=$(CURDIR)/$(VIEWS_DIR)/lrx_top_func.sdc VIEW_SETUP_CHECKS='$(VIEW_CHECKS_FUNC)' \
		RUN_LOG_NAME_STEM=views_read_func
	diff $(VIEWS_REPORT_DIR)/pins_lef.txt $(VIEWS_REPORT_DIR)/pins_netlist.txt
	$(VIEW_READ_TIMING) VIEW_SDC=$(CURDIR)/$(VIEWS_DIR)/lrx_top_shift.sdc VIEW_SETUP_CHECKS='$(VIEW_CHECKS_SHIFT)' \
		RUN_LOG_NAME_STEM=views_read_shift
	python3 scripts/read_views_gds.py --gds $(VIEWS_DIR)/lrx_top.gds --lef $(VIEWS_DIR)/lrx_top.lef --top lrx_top
	@echo "views read-back: PASS"

# The read-back on a functional SDC cut short after the demapper stream must fail on the inputs left without delay
VIEW_BAD_SDC = tests/cases/views/lrx_top_func_truncated.sdc
views-selftest:
	mkdir -p $(VIEWS_REPORT_DIR)
	if $(VIEW_READ_TIMING) VIEW_SDC=$(CURDIR)/$(VIEW_BAD_SDC) VIEW_SETUP_CHECKS='$(VIEW_CHECKS_FUNC)' \
		RUN_LOG_NAME_STEM=views_read_truncated > $(VIEWS_REPORT_DIR)/truncated.log 2>&1; then \
		echo "views read-back passed $(VIEW_BAD_SDC)"; exit 1; fi
	grep 'inputs with neither an input delay nor a timed path: .*rf_wake_ack' $(VIEWS_REPORT_DIR)/truncated.log
	@echo "views read-back self-test: PASS"
