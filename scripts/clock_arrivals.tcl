# Clock arrival at every sink of core_clk, at the one corner loaded, for scripts/clock_report.py
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
if {[llength $::env(CORNERS)] != 1} {
    error "clock_arrivals: load exactly one corner, not '$::env(CORNERS)'"
}
set ::clock_tree_built 1
source $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != ""} {
    read_spef $::env(CHECK_SPEF)
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# PORT REGISTERS
# Registers that launch to or capture from the core_clk ports that the schedule names
set port_registers [dict create]
foreach pattern [split $::env(PORT_PATTERNS) ","] {
    foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] == "input"} {
            set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
            set end endpoint
        } else {
            set paths [find_timing_paths -to $port -path_delay max -group_path_count 64 -endpoint_path_count 64]
            set end startpoint
        }
        set pins {}
        foreach path $paths { lappend pins [get_property $path $end] }
        foreach pin $pins {
            if {[get_property $pin is_port]} continue
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}
if {![dict size $port_registers]} { error "clock_arrivals: no register on the ports $::env(PORT_PATTERNS)" }

# SINKS
set out [open $::env(ARRIVALS_FILE) w]
puts $out "# corner $::env(CORNERS), database $::env(CHECK_ODB)"
puts $out "# pin kind port arrival_ps"
set sinks [all_registers -clock core_clk -clock_pins]
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set macros [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} {
            lappend sinks [get_pins [$iterm getName]]
        }
    }
}
set written [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $written $name]} continue
    dict set written $name 1
    set inst [get_full_name [get_cells -of_objects $pin]]
    set kind [expr {[dict exists $macros $inst] ? "macro" : "register"}]
    set arrival [get_property $pin arrival_max_rise]
    puts $out [format "%s %s %d %.2f" $name $kind [dict exists $port_registers $inst] $arrival]
}
close $out
puts "clock_arrivals: [dict size $written] sinks of core_clk written to $::env(ARRIVALS_FILE)"
