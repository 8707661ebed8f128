# AFTER THE CLOCK TREE
# Port delays count from the mean clock arrival, which exists only once the tree is built, so the SDC is read again
set ::clock_tree_built 1
source $::env(LRX_SDC_FILE)
estimate_parasitics -placement

# TREE BEFORE THE MACRO CLOCKS
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# MACRO CLOCK PINS AT THEIR SCHEDULED ARRIVAL
source $::env(PROJECT_ROOT)/flow/hang_macro_clocks.tcl
lrx_hang_macro_gates

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
