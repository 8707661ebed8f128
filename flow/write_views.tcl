source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
if {[llength $::env(CORNERS)] != 1} {
    error "write_views: load exactly one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

# The views model the functional mode as signed off, with scan_en and test_mode held, and not the flow's variant
# of the SDC that leaves them free for repair
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# SRAM MACROS ON PORT PATHS
set macro_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_property $port direction] == "input"} {
        set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 10000 -endpoint_path_count 1]
        set end endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay min_max -group_path_count 10000 -endpoint_path_count 1]
        set end startpoint
    }
    foreach path $paths {
        set pin [get_property $path $end]
        if {[get_property $pin is_port]} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fake* $master]} {
            lappend macro_ports [get_full_name $port]
            break
        }
    }
}

# TIMING MODEL
set lib_file $::env(VIEWS_DIR)/lrx_top_$corner.lib
write_timing_model -library_name lrx_top_$corner $lib_file

set channel [open $lib_file r]
set text [read $channel]
close $channel

# write_timing_model gives VDD and VSS as signal inputs, so they are turned into supply pins that match the LEF's
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "write_views: no nom_voltage in $lib_file"
}
set voltage_maps ""
foreach {supply type level} [list VDD primary_power $voltage VSS primary_ground 0] {
    set pg_pin "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
    if {[regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text $pg_pin text] != 1} {
        error "write_views: no single pin $supply in $lib_file"
    }
    append voltage_maps "  voltage_map ($supply, $level);\n"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text

# The SRAM masters have a typical view only, read at both corners, so the header says which arcs rest on them
if {[llength $macro_ports]} {
    set note "Arcs of [join $macro_ports {, }] pass through SRAM macros, whose Liberty views are typical only\
        (read at this corner with a 10% derate), so they are estimates."
} else {
    set note "No arc of this model passes through an SRAM macro. The macros have typical-only Liberty views\
        (read at this corner with a 10% derate) and set only internal timing."
}
if {![regsub {^(library \([^)]*\) \{\n)} $text "\\1  /* $note */\n" text]} {
    error "write_views: no library header in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "write_views: [llength $macro_ports] ports with arcs through SRAM macros"

if {$corner == "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/lrx_top.lef
    write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_DIR)/lrx_top.v
}
