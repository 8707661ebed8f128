# FINE CFO PRECISION ECO
# The patch goes onto a copy of the sources, the patched RTL is synthesized with the frozen settings, and
# flow/eco_function.tcl puts the new cones of the changed registers into the routed database of release 1.1 in place
# of the old ones. Detailed routing, fill, extraction and GDS follow as in the timing ECO, with a second round on the
# extracted database when the first leaves a miss.
CFO_PATCH = eco/cfo_precision/cfo_precision.patch
CFO_BUILD = build/eco/cfo_precision
CFO_TREE = $(CFO_BUILD)/tree
CFO_VARIANT = cfo
CFO_RESULTS = $(FLOW_WORK)/results/asap7/lrx_top/$(CFO_VARIANT)
CFO_REPORTS = $(FLOW_WORK)/reports/asap7/lrx_top/$(CFO_VARIANT)
CFO_LOGS = $(FLOW_WORK)/logs/asap7/lrx_top/$(CFO_VARIANT)
BASE_RESULTS = $(FLOW_WORK)/results/asap7/lrx_top/base
BASE_REPORT_LOG = $(FLOW_WORK)/logs/asap7/lrx_top/base/6_report.log

# The patch changes the fine-CFO operands, their products, cross terms and cross sums, and the correlation's imaginary
# part. The unit's registers that read them are rebuilt too, since their old logic was synthesized for the old values
# (the correlation's low eight bits were constant zero, for one).
CFO_REGISTERS = ^u_snr\.(first_[iq]|second_[iq]|cross_(iq|qi|term)|cross_sum\[[0-3]\]|correlation_im)\[[0-9]+\]\$$
CFO_UNIT = ^u_snr\.
CFO_PREFIX = u_snr.cfo_eco.

# PATCHED SOURCES
# The copy is made again only when the sources or the patch change in content. It keeps the sources' dates and takes
# the patched files' dates from the patch file, so that synthesis runs again only when the RTL or the patch is newer
# than its netlist.
CFO_SOURCES = rtl tb model tests doc flow constraints scripts eco Makefile design.json
CFO_STAMP = $(CFO_BUILD)/tree.sha256
.PHONY: eco-cfo-tree
eco-cfo-tree:
	mkdir -p $(CFO_BUILD)
	find $(CFO_SOURCES) $(CFO_PATCH) -type f ! -path '*/__pycache__/*' | sort | xargs sha256sum > $(CFO_STAMP).new
	if ! cmp -s $(CFO_STAMP).new $(CFO_STAMP) || [ ! -d $(CFO_TREE) ]; then \
		rm -rf $(CFO_TREE) && mkdir -p $(CFO_TREE) && \
		cp -rp $(CFO_SOURCES) $(CFO_TREE)/ && find $(CFO_TREE) -name __pycache__ -prune -exec rm -rf {} + && \
		patch -p1 --no-backup-if-mismatch -s -d $(CFO_TREE) < $(CFO_PATCH) && \
		sed -n 's|^+++ b/\([^\t]*\).*|$(CFO_TREE)/\1|p' $(CFO_PATCH) | xargs touch -r $(CFO_PATCH) && \
		$(PYTHON) scripts/eco_design.py --design $(CFO_TREE)/design.json --root $(CFO_TREE) \
			--out $(CFO_BUILD)/design.json && \
		mv $(CFO_STAMP).new $(CFO_STAMP); \
	else rm $(CFO_STAMP).new; fi

# SYNTHESIS OF THE PATCHED RTL
# The frozen flow configuration, read from the copy so that it takes the copy's RTL
ORFS_CFO = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(CFO_TREE)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(CFO_VARIANT) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'
.PHONY: eco-cfo-synth
eco-cfo-synth: eco-cfo-tree
	$(ORFS_CFO) synth

# CONES OF THE CHANGED REGISTERS
# In the patched netlist and in the frozen one; named nets of the routed design outside the unit end a cone
CFO_CONES = $(CFO_BUILD)/cones_patched.txt
CFO_CONES_BEFORE = $(CFO_BUILD)/cones_frozen.txt
CFO_CONE_ARGS = --lef '$(FLOW_HOME)/platforms/asap7/lef/*.lef' --registers '$(CFO_REGISTERS)' --forward '$(CFO_UNIT)' \
	--keep $(BASE_RESULTS)/6_final.v --inside '$(CFO_UNIT)'
.PHONY: eco-cfo-cones
eco-cfo-cones: eco-cfo-synth
	$(PYTHON) scripts/eco_cones.py --netlist $(CFO_RESULTS)/1_2_yosys.v $(CFO_CONE_ARGS) --out $(CFO_CONES)
	$(PYTHON) scripts/eco_cones.py --netlist $(BASE_RESULTS)/1_2_yosys.v $(CFO_CONE_ARGS) --out $(CFO_CONES_BEFORE)

# EDITS, PLACEMENT AND GLOBAL ROUTING
# On a copy of the release 1.1 database, kept as 6_final_pre_eco.*; the stage runs again when that database, the
# cones or the script change. ECO_STOP=route stops before detailed routing, ECO_START=route resumes there.
CFO_PRE = $(CFO_RESULTS)/6_final_pre_eco
CFO_INPUTS = $(BASE_RESULTS)/6_final.odb $(CFO_CONES) $(CFO_CONES_BEFORE) $(BASE_RESULTS)/scan_chains.txt \
	flow/eco_function.tcl
CFO_EDIT_STAMP = $(CFO_RESULTS)/6_cfo_inputs.sha256
CFO_RUN = $(if $(ROUTE_ALLOCATOR),LD_PRELOAD=$(ROUTE_ALLOCATOR)) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(CFO_VARIANT) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)' NUM_CORES=$(ECO_CORES) $(ECO_MARGINS)
CFO_MEASURE = $(CFO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl ECO_FIGURES=$(CFO_REPORTS)/6_cfo_figures.rpt
.PHONY: eco-cfo eco-cfo-edit
eco-cfo-edit: eco-cfo-cones
	mkdir -p $(CFO_RESULTS) $(CFO_REPORTS)
	sha256sum $(CFO_INPUTS) > $(CFO_EDIT_STAMP).new
	if [ -z "$(ECO_START)" ] && ! cmp -s $(CFO_EDIT_STAMP).new $(CFO_EDIT_STAMP); then \
		rm -f $(CFO_RESULTS)/6_cfo*.done $(CFO_EDIT_STAMP) && \
		for kind in odb spef sdc v def; do cp $(BASE_RESULTS)/6_final.$$kind $(CFO_PRE).$$kind || exit 1; done && \
		$(CFO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_cfo ECO_NAME=6_cfo \
			ECO_INPUT=$(CFO_PRE) ECO_CONES=$(CURDIR)/$(CFO_CONES) ECO_CONES_BEFORE=$(CURDIR)/$(CFO_CONES_BEFORE) \
			ECO_CHAINS_BEFORE=$(BASE_RESULTS)/scan_chains.txt ECO_PREFIX=$(CFO_PREFIX) && \
		mv $(CFO_EDIT_STAMP).new $(CFO_EDIT_STAMP); \
	fi
	rm -f $(CFO_EDIT_STAMP).new
	cat $(CFO_REPORTS)/6_cfo_changes.rpt $(CFO_REPORTS)/6_cfo_judged.rpt

# DETAILED ROUTING, FILL, EXTRACTION AND GDS
# The frozen ECO script's second half on the edited database, then ORFS's report and GDS steps

$(CFO_RESULTS)/6_cfo.done: eco-cfo-edit
	if [ -n "$(ECO_STOP)" ]; then echo "eco-cfo: stopped before detailed routing, the ECO is not complete"; exit 1; fi
	if [ ! -f $@ ] || [ $(CFO_EDIT_STAMP) -nt $@ ]; then \
		$(CFO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_cfo_route ECO_NAME=6_cfo ECO_START=route && \
		cp $(CFO_PRE).sdc $(CFO_RESULTS)/6_1_fill.sdc && \
		$(ORFS_CFO_FINISH) do-6_report do-gds && \
		cp $(CFO_PRE).sdc $(CFO_RESULTS)/6_final.sdc && \
		rm -f $(CFO_REPORTS)/6_cfo_figures.rpt && \
		$(CFO_MEASURE) RUN_LOG_NAME_STEM=6_cfo_after_func CHECK_ODB=$(CFO_RESULTS)/6_final.odb \
			CHECK_SPEF=$(CFO_RESULTS)/6_final.spef CHECK_SDC= ECO_LABEL="after functional ECO, func with shift budgets" && \
		$(CFO_MEASURE) RUN_LOG_NAME_STEM=6_cfo_after_shift CHECK_ODB=$(CFO_RESULTS)/6_final.odb \
			CHECK_SPEF=$(CFO_RESULTS)/6_final.spef CHECK_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_LABEL="after functional ECO, shift" && \
		cat $(CFO_REPORTS)/6_cfo_changes.rpt $(CFO_REPORTS)/6_cfo_judged.rpt $(CFO_REPORTS)/6_cfo_figures.rpt \
			> $(CFO_REPORTS)/6_cfo.rpt && \
		cat $(CFO_REPORTS)/6_cfo.rpt && touch $@; \
	fi

ORFS_CFO_FINISH = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(CFO_VARIANT) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' NUM_CORES=$(ECO_CORES)

# LATER ROUNDS
# Repairs on the previous round's extraction, with the frozen ECO script and without the clock trim, when that
# extraction still shows a setup or hold miss; the new cells of each round are repaired on their own wires in the next.
# CFO_ROUND's arguments: the round, the round before, the stage's settings, its script (flow/eco.tcl if empty), and
# anything in the fifth to run the round whatever the previous extraction shows.
eco-cfo: $(CFO_RESULTS)/6_cfo7.done

define CFO_ROUND
$$(CFO_RESULTS)/6_cfo$(1).done: $$(CFO_RESULTS)/6_cfo$(2).done
	if [ -f $$@ ] && [ ! $$< -nt $$@ ]; then exit 0; fi; \
	if [ -z "$(5)" ] && ! awk '/^after functional ECO$(if $(2), round $(2)),/ { for (i = 1; i < NF; i++) \
		if (($$$$i == "setup" || $$$$i == "hold") && $$$$(i + 1) + 0 < 0) miss = 1 } END { exit !miss }' \
		$$(CFO_REPORTS)/6_cfo_figures.rpt; then \
		echo "eco-cfo: no setup or hold miss before round $(1)"; touch $$@; exit 0; \
	fi; \
	for kind in odb spef gds sdc v def; do cp $$(CFO_RESULTS)/6_final.$$$$kind $$(CFO_RESULTS)/6_cfo$(1)_pre.$$$$kind || exit 1; done; \
	$$(CFO_RUN) run RUN_SCRIPT=$$(CURDIR)/flow/$(if $(4),$(4),eco.tcl) ECO_NAME=6_cfo$(1) ECO_INPUT=$$(CFO_RESULTS)/6_cfo$(1)_pre \
		ECO_TRIM=0 $(3) RUN_LOG_NAME_STEM=6_cfo$(1) ECO_STOP=route && \
	$$(CFO_RUN) run RUN_SCRIPT=$$(CURDIR)/flow/eco.tcl ECO_NAME=6_cfo$(1) ECO_INPUT=$$(CFO_RESULTS)/6_cfo$(1)_pre ECO_TRIM=0 \
		RUN_LOG_NAME_STEM=6_cfo$(1)_route ECO_START=route && \
	cp $$(CFO_RESULTS)/6_cfo$(1)_pre.sdc $$(CFO_RESULTS)/6_1_fill.sdc && \
	$$(ORFS_CFO_FINISH) do-6_report do-gds && \
	cp $$(CFO_RESULTS)/6_cfo$(1)_pre.sdc $$(CFO_RESULTS)/6_final.sdc && \
	$$(CFO_MEASURE) RUN_LOG_NAME_STEM=6_cfo$(1)_after_func CHECK_ODB=$$(CFO_RESULTS)/6_final.odb \
		CHECK_SPEF=$$(CFO_RESULTS)/6_final.spef CHECK_SDC= ECO_LABEL="after functional ECO round $(1), func with shift budgets" && \
	$$(CFO_MEASURE) RUN_LOG_NAME_STEM=6_cfo$(1)_after_shift CHECK_ODB=$$(CFO_RESULTS)/6_final.odb \
		CHECK_SPEF=$$(CFO_RESULTS)/6_final.spef CHECK_SDC=$$(CURDIR)/$$(SHIFT_SDC) ECO_LABEL="after functional ECO round $(1), shift" && \
	cat $$(CFO_REPORTS)/6_cfo$(1)_changes.rpt $$(CFO_REPORTS)/6_cfo_figures.rpt > $$(CFO_REPORTS)/6_cfo$(1).rpt && \
	cat $$(CFO_REPORTS)/6_cfo$(1).rpt && touch $$@
endef
# From the third round the setup repair sizes and swaps only. In a trial third round the resizer's buffering could not
# build a new net's tree from its global route (RSZ-0074, after 29 RSZ-0075 warnings) and stopped the ECO.
CFO_SIZING = SETUP_MOVE_SEQUENCE=unbuffer,vt_swap,sizeup,swap SKIP_GATE_CLONING=1
$(eval $(call CFO_ROUND,2,))
$(eval $(call CFO_ROUND,3,2,$(CFO_SIZING)))
$(eval $(call CFO_ROUND,4,3,$(CFO_SIZING)))
# The fifth round gives the product registers a later clock (flow/eco_useful_skew.tcl). After round 4 the misses of
# up to 32.2 ps at SS all ended at the high bits of cross_iq and cross_qi, at the end of the 15-bit products, whose
# own paths onward kept 140 ps or more and whose data inputs 44 ps of hold at FF, while sizing had taken 9 ps a round.
# Their clock arrived 44 to 53 ps before the latest register of core_clk at SS, and the chains end 5 ps before that.
CFO_SKEW = ECO_SKEW_MATCH='$(CFO_UNIT)' ECO_SKEW_CLOCK=core_clk ECO_SKEW_SLACK=15 ECO_SKEW_STAGES=3 \
	ECO_SKEW_STAGE_SS=25 ECO_SKEW_STAGE_FF=12 ECO_SKEW_ARRIVAL_MARGIN=5 \
	ECO_SKEW_CELLS='BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL' ECO_SKEW_VT=SL \
	ECO_SKEW_PREFIX=$(CFO_PREFIX)clock_delay_
$(eval $(call CFO_ROUND,5,4,$(CFO_SKEW),eco_useful_skew.tcl))
# A sixth round with the frozen ECO script repairs what the fifth leaves: in run r14 the scan inputs of three delayed
# registers, whose extracted clock wires took 7.7 ps more of their hold at FF than the stage had seen without them
$(eval $(call CFO_ROUND,6,5,$(CFO_SIZING)))
# A seventh round makes the electrical repairs that sign-off asked for on the sixth round's database in run r16
# (flow/eco_electrical.tcl): the new cells that read core_rst_n and test_mode ahead of their port buffers move behind
# them (electrical, port_buffers), and the clock leaf net whose far registers rose from 57.7 to 61.4 ps of slew at TT
# (clocks, limit 60) is routed again at double spacing on the clock layers. The threshold is the worst register clock slew of
# the release 1.1 database at SS by the flow's extraction, 62.6 ps, where the ECO's sixth round read 66.3.
CFO_ELECTRICAL = ECO_PREFIX=$(CFO_PREFIX) ECO_CLOCK_SLEW_SS=63
$(eval $(call CFO_ROUND,7,6,$(CFO_ELECTRICAL),eco_electrical.tcl,always))

# SIGN-OFF OF THE ECO
# The own checks on the ECO's database, and the patched copy's own unit checks
CFO_REPORT_DIR = build/reports/$(CFO_VARIANT)
.PHONY: eco-cfo-checks eco-cfo-bench eco-cfo-precision
eco-cfo-checks: eco-cfo-tree
	status=0; \
	$(MAKE) --no-print-directory -k clock-report cell-report check-routed scan-sim FLOW_VARIANT=$(CFO_VARIANT) \
		REPORT_DIR=$(CFO_REPORT_DIR) || status=1; \
	$(MAKE) --no-print-directory -C $(CFO_TREE) -k fourstate exact || status=1; \
	$(MAKE) --no-print-directory eco-cfo-precision || status=1; exit $$status

# The residual carrier offset of the patched RTL against the model's estimate, over 48 short frames at -18 dB and at
# 0 dB, held to the figures of the block plan; the bench's drift tolerance cannot tell them apart
eco-cfo-precision: eco-cfo-tree
	cd $(CFO_TREE) && $(PYTHON) model/long_frame.py check --out build/cfo_precision

# The ECO's bench alone, for CI
eco-cfo-bench: eco-cfo-tree
	signoff run signoff/lrx_top_cfo.toml --only lock,design,bench --out build/signoff/cfo_bench
