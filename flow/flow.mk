# PHYSICAL DESIGN FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lrx_top/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the project's list goes on make's command line.
# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to DFFHQN and DFFLQN, which the scan swap turns into SDFH and SDFL.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' $(FLOW_ARGS)

PLACED_ODB = $(FLOW_RESULTS)/3_5_place_dp.odb
GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: synth floorplan place global-place ci-place check-floorplan flow-checks signoff-early flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(GLOBAL_PLACED_ODB)

place:
	$(ORFS) $(PLACED_ODB)

# CI: through global placement, then constraints, macros and supplies on the placed database
ci-place: global-place
	$(MAKE) --no-print-directory flow-checks CHECK_ODB=$(GLOBAL_PLACED_ODB)
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(GLOBAL_PLACED_ODB)

CHECK_ODB ?= $(PLACED_ODB)
MODE_SDCS = constraints/lrx_top_func.sdc constraints/lrx_top_shift.sdc
flow-checks:
	$(foreach sdc,$(MODE_SDCS),$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl \
		RUN_LOG_NAME_STEM=checks_$(basename $(notdir $(sdc))) CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CURDIR)/$(sdc) &&) true

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(CHECK_ODB) --config flow/config.mk \
		$(foreach setting,$(FLOW_CHECK_VARS),--set $(setting))

signoff-early: global-place
	signoff run signoff/lrx_top.toml --early $(patsubst $(CURDIR)/%,%,$(GLOBAL_PLACED_ODB)) --out build/signoff/early

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports
