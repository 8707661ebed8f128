# Setup and hold, the utilization and the Vt mix of a placed or later database, with one mode's SDC
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
# Clocks are propagated once the database has a clock tree
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}
source $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != ""} {
    read_spef $::env(CHECK_SPEF)
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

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

# WORST PATHS BY UNIT
# Failing paths, one per endpoint, summed by the unit (top-level instance) of the endpoint and by start and end unit.
# Setup is read at the slow corner and hold at the fast one. Ports stand by name. Paths from scan_en end only on
# scan-enable pins and are timed only in the flow, which leaves scan_en free, so they are summed on their own.
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    if {[regexp {^\\?(u_[A-Za-z0-9_]+)[./]} [get_full_name $pin] -> unit]} {
        return $unit
    }
    return top
}

proc report_units {delay scene} {
    set ends [dict create]
    set pairs [dict create]
    set scan_count 0
    set scan_total 0.0
    set scan_worst 0.0
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_unit [unit_of $start]
        if {$start_unit eq "scan_en"} {
            incr scan_count
            set scan_total [expr {$scan_total + $slack}]
            set scan_worst [expr {min($scan_worst, $slack)}]
            continue
        }
        set end_unit [unit_of $end]
        set pair "$start_unit -> $end_unit"
        if {![dict exists $ends $end_unit]} {
            dict set ends $end_unit [list 0 0.0 $slack [get_full_name $start] [get_full_name $end]]
        }
        lassign [dict get $ends $end_unit] count total worst start_name end_name
        dict set ends $end_unit [list [incr count] [expr {$total + $slack}] $worst $start_name $end_name]
        if {![dict exists $pairs $pair]} {
            dict set pairs $pair [list 0 $slack]
        }
        lassign [dict get $pairs $pair] count worst
        dict set pairs $pair [list [incr count] $worst]
    }
    set count 0
    set total 0.0
    set worst 0.0
    dict for {unit figures} $ends {
        incr count [lindex $figures 0]
        set total [expr {$total + [lindex $figures 1]}]
        set worst [expr {min($worst, [lindex $figures 2])}]
    }
    puts [format "Failing %s paths at %s: %d endpoints, TNS %.1f ns, WNS %.1f ps, not counting scan_en" \
        $delay $scene $count [expr {$total / 1000.0}] $worst]
    puts [format "Failing %s paths at %s from scan_en: %d endpoints, TNS %.1f ns, WNS %.1f ps" \
        $delay $scene $scan_count [expr {$scan_total / 1000.0}] $scan_worst]
    puts [format "%-16s %9s %10s %10s  %s" "end unit" endpoints "TNS (ns)" "WNS (ps)" "worst path"]
    foreach unit [lsort [dict keys $ends]] {
        lassign [dict get $ends $unit] count total worst start_name end_name
        puts [format "%-16s %9d %10.1f %10.1f  %s -> %s" $unit $count [expr {$total / 1000.0}] $worst $start_name $end_name]
    }
    puts [format "%-34s %9s %10s" "start unit -> end unit" endpoints "WNS (ps)"]
    foreach pair [lsort [dict keys $pairs]] {
        lassign [dict get $pairs $pair] count worst
        puts [format "%-34s %9d %10.1f" $pair $count $worst]
    }
}
report_units max slow
report_units min fast
