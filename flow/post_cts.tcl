# AFTER THE CLOCK TREE
# Port delays count from the mean clock arrival, which exists only once the tree is built, so the SDC is read again
set ::clock_tree_built 1
source $::env(LRX_SDC_FILE)
estimate_parasitics -placement

# ROOT BUFFER AT THE CLOCK PORT
# The tree's first buffers stand at the centre of the sinks, about 100 um north of the core_clk pin, and the port's
# external driver (the SDC's BUFx4) drove that wire itself: 78 ps at SS before the first buffer on run r06's global-routed
# database, with a 131 ps slew. A large buffer at the pin drives the wire instead. It goes in after the tree, since
# with it in place the tree builder balanced the gated trees against the ungated one with 21 delay buffers ahead of
# the ungated tree, and the mean arrival at SS rose from 289 to 383 ps.
set block [ord::get_db_block]
set port_net [$block findNet core_clk]
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_root_core_clk]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
$root setLocation $root_x [[$block getCoreArea] yMin]
$root setPlacementStatus PLACED
estimate_parasitics -placement
puts "post_cts: clkbuf_root_core_clk drives the [llength [$root_net getITerms]] loads of the core_clk pin"

# TREE BEFORE THE MACRO CLOCKS
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# MACRO CLOCK PINS AT THEIR SCHEDULED ARRIVAL
source $::env(PROJECT_ROOT)/flow/hang_macro_clocks.tcl
lrx_hang_macro_gates

# SETUP AND HOLD REPAIR
source $::env(PROJECT_ROOT)/flow/shift_hold.tcl
repair_timing_helper
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
detailed_placement
global_connect
check_placement -verbose
