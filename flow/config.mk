export DESIGN_NAME = lrx_top
export DESIGN_NICKNAME = lrx_top
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_ROOT

# SOURCES
# One module per file, so every file in rtl/ is read
RTL_FILES ?= rtl/*.sv
export VERILOG_FILES ?= $(sort $(wildcard $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))))
export SDC_FILE = $(PROJECT_ROOT)/constraints/lrx_top_func.sdc
export LRX_SDC_FILE = $(SDC_FILE)
export SCAN_CONTROLS_FREE = 1

# MACROS
MACRO_MASTERS = fakeram7_128x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128 \
                fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Macros have one typical view, read at both corners and derated in the SDC
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT first gives the flops and clock buffers; RVT carries the port drivers; SLVT serves the critical paths
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
# Arrays become registers named as in the RTL before synthesis proper (see the script)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_memories.tcl
export ABC_CLOCK_PERIOD_IN_PS = 892.8
export ADDER_MAP_FILE =
# No state machine recoding: sign-off pairs registers with the RTL's by name, and the recoded u_escalation.calc_state
# left 192 registers of the escalation unit unproved (synthesis-only run r08f)
export SYNTH_ARGS = -noabc -nofsm
# The area script maps for delay: placed, it gave -191 ps functional WNS against the speed script's -362, in less time
export ABC_AREA = 1
# The floorplan's own repair of the unplaced netlist ran for over ten minutes to little effect; repair follows placement
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Core from the global-routed run r06: (cells and taps at global route + macros) / 0.56 at 1.4:1, which gives
# 55.96% with r06's 21,124 um2 of cells and taps and 7,181 um2 of macros; the height on the 2.16 um step of rows and
# M4 tracks, the width on the 0.432 um step of sites and M5 tracks. Run r19 routed 57.3% in a 266.112 um wide core,
# so the core takes the die of run r19 (270.432 x 194.4 um, 52,572 um2, under the die area goal of 52,600 um2) with
# the west and east margins cut to one 0.432 um step (placement run r21): 269.568 x 190.08 um at 1.418:1. The south
# and north margins stay 2.16 um, the step on which rows and M4 tracks meet.
export CORE_WIDTH = 269.568
export CORE_HEIGHT = 190.08
export CORE_MARGIN_X = 0.432
export CORE_MARGIN_Y = 2.16
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)
export TARGET_UTILIZATION = 56
export TARGET_ASPECT = 1.4

export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
# Keep-out around every macro: rows are cut within it, and no pin or cell comes closer
export MACRO_KEEPOUT = 2.16
export MACRO_ROWS_HALO_X = $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(MACRO_KEEPOUT)
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
# Scan flops replace plain ones before placement, so that placed timing includes them
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets from M5 up, as the tree is sized for (flow/pre_grt.tcl sets them again before global routing)
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_grt.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_connect.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_connect.tcl

# CLOCK TREE AND REPAIR
# One buffer for the whole tree: the large SLVT buffer keeps insertion delay under the 350 ps target over the core
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export LRX_SKEW_SCHEDULE = $(PROJECT_ROOT)/flow/skew_schedule.tsv
# Port budgets follow the tree, so timing repair waits for post_cts.tcl, which reads the SDC again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Margins from run r07's estimate against its extraction (runs/r07_correlation.rst): long nets and buffer trees read
# up to 53 ps optimistic on global-route parasitics, and long nets' slews up to 28% low
export SETUP_SLACK_MARGIN = 50
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# DETAILED ROUTING
# Run r07 routed clean in seven iterations; the cap keeps a run that does not converge from taking the session
export DETAILED_ROUTE_END_ITERATION = 8
# Global routing's antenna repair leaves none, and the router's own check after routing found none in r07
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# REPORTS
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/upper_layer_rc.tcl
export SKIP_REPORT_METRICS = 1
export NUM_CORES = 8
