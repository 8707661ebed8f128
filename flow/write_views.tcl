# Hand-off views of the routed block at the one corner loaded: Liberty timing model, and with the slow corner also
# the abstract LEF and the netlist
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
if {[llength $::env(CORNERS)] != 1} {
    error "write_views: load exactly one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

write_timing_model -library_name lrx_top_$corner $::env(VIEWS_DIR)/lrx_top_$corner.lib
if {$corner == "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/lrx_top.lef
    write_verilog $::env(VIEWS_DIR)/lrx_top.v
}
