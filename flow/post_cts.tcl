# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival, which exists only once the tree is built, so the SDC is read again
set ::clock_tree_built 1
source $::env(LRX_SDC_FILE)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
