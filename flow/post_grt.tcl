# MACRO CLOCKS ON GLOBAL ROUTES
# The macro gates were hung after the tree on the placement estimate, and global routing moved the arrivals on run
# r07 by up to 26 ps against the mean. They are hung and sized again on global-route parasitics, and the nets that
# change are routed again incrementally.
source $::env(PROJECT_ROOT)/flow/hang_macro_clocks.tcl
estimate_parasitics -global_routing
lrx_report_macros post_grt_before
lrx_hang_macro_gates global_routing

# The flow's setup and hold repair ran before this hook, with the macros where the tree left them. Repair after the
# hang stopped with EST-0104 (inconsistent parasitics state) on run r07's database, inside or outside incremental
# routing, so the macro paths wait for the ECO stage's repair on the extracted database.

# The flow wrote the route guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide
