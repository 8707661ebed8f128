# Extracted parasitics against the global-route estimate on one database with global routes, at the one corner loaded
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set work $::env(CORRELATION_DIR)
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
# Scan controls held, as sign-off reads the functional SDC
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTED
# The SPEF goes in before the SDC, so that port delays count from the extracted mean clock arrival as in sign-off
read_spef $::env(CHECK_SPEF)
source $::env(CHECK_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_parasitic_annotation
report_worst_slack -max -digits 2
report_tns -max -digits 2

proc capture {script} {
    sta::redirect_string_begin
    catch {uplevel 1 $script} message
    return "[sta::redirect_string_end]$message"
}

set paths [lrange [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] 0 199]
set out [open $work/paths.txt w]
set index 0
foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    puts $out [list $index [get_property $path slack] $pins]
    incr index
}
close $out

# The same pins are timed under each parasitics, so that stages compare one to one
proc report_listed {file} {
    set handle [open $::work/paths.txt]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set out [open $file w]
    foreach line $lines {
        lassign $line index slack pins
        set through {}
        foreach pin [lrange $pins 1 end-1] {
            lappend through -through [get_pins $pin]
        }
        puts $out "PATH $index"
        puts $out [capture {report_checks -path_delay max -from [get_pins [lindex $pins 0]] {*}$through \
            -to [get_pins [lindex $pins end]] -format full_clock_expanded -fields {input_pins slew capacitance fanout} -digits 2}]
    }
    close $out
}
report_listed $work/paths_ext.rpt

set slew_report [capture {report_check_types -max_slew -violators -digits 4}]
set slew_pins {}
foreach line [split $slew_report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend slew_pins $pin
    }
}
set slew_pins [lsort -unique $slew_pins]
proc write_slews {file} {
    set out [open $file w]
    foreach pin $::slew_pins {
        puts $out "$pin [get_property [get_pins $pin] slew_max] "
    }
    close $out
}
write_slews $work/slews_ext.txt

# GLOBAL-ROUTE ESTIMATE
estimate_parasitics -global_routing -spef_file $work/estimate.spef
report_parasitic_annotation
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_listed $work/paths_est.rpt
write_slews $work/slews_est.txt

# LENGTH BY LAYER AS THE ESTIMATE SEES IT
# One layer at 1 fF/um and the others near zero, so that each net's wire capacitance is its length on that layer
set layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer $layers {
    foreach other $layers {
        set_layer_rc -layer $other -resistance 1e-10 -capacitance 1e-10
    }
    set_layer_rc -layer $layer -resistance 1e-10 -capacitance 1.0
    estimate_parasitics -global_routing -spef_file $work/length_$layer.spef
}
