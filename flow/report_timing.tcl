# Setup and hold, the utilization and the Vt mix of a placed or later database, with one mode's SDC
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING
# Setup binds at the slow corner and hold at the fast one, so the worst over both corners is reported
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -digits 1

# CELLS
set block [ord::get_db_block]
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
    incr total
}
dict for {flavour count} $counts {
    puts [format "Vt %-3s %7d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
report_design_area
