source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(VIEWS_DIR)
set report_dir $::env(VIEW_REPORT_DIR)

# A view is read with the logger copied to a string, and any warning or error in it fails the read-back. STA-1010
# alone is allowed: the SDC's mean arrivals time the whole design, and the four clocks have no common period, since
# they are asynchronous and their crossings are bounded by set_max_delay.
proc read_view {what command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "read_views: $what: $message"
    }
    set problems {}
    foreach line [split $log "\n"] {
        if {[regexp {\[WARNING|\[ERROR|^Warning:|^Error:} $line] && ![string match {*\[WARNING STA-1010\]*} $line]} {
            lappend problems $line
        }
    }
    if {[llength $problems]} {
        error "read_views: $what: [llength $problems] warnings or errors, first: [lindex $problems 0]"
    }
}

proc write_list {file lines} {
    set channel [open $file w]
    puts $channel [join [lsort $lines] "\n"]
    close $channel
}

if {$::env(VIEW_CHECK) == "abstract"} {
    # ABSTRACT LEF
    read_lef $::env(TECH_LEF)
    read_view lrx_top.lef {read_lef $views/lrx_top.lef}
    set master [[ord::get_db] findMaster lrx_top]
    if {$master == "NULL"} {
        error "read_views: lrx_top.lef holds no macro lrx_top"
    }
    if {[$master getType] != "BLOCK"} {
        error "read_views: lrx_top is of class [$master getType], not BLOCK"
    }
    set lef_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {![llength [$mterm getMPins]]} {
            error "read_views: pin $name of lrx_top.lef has no shape"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies "$name [$mterm getSigType]"
            continue
        }
        lappend lef_pins "$name [string tolower [$mterm getIoType]]"
    }
    if {[lsort $supplies] != {{VDD POWER} {VSS GROUND}}} {
        error "read_views: lrx_top.lef has supply pins '$supplies', not VDD and VSS"
    }
    puts "read_views: lrx_top.lef, block of [$master getWidth] x [$master getHeight] dbu with\
        [llength $lef_pins] signal pins and VDD, VSS"
    write_list $report_dir/pins_lef.txt $lef_pins

    # LIBERTY AT EACH CORNER
    foreach corner {slow fast} {
        read_view lrx_top_$corner.lib {read_liberty $views/lrx_top_$corner.lib}
        set cell [get_lib_cells -quiet lrx_top_$corner/lrx_top]
        if {![llength $cell]} {
            error "read_views: lrx_top_$corner.lib holds no cell lrx_top"
        }
        set lib_pins {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_pwr_gnd]} continue
            if {[$port is_bus]} {
                set bits [$port member_iterator]
                while {[$bits has_next]} {
                    set bit [$bits next]
                    lappend lib_pins "[$bit name] [get_property $bit direction]"
                }
                $bits finish
            } else {
                lappend lib_pins "[$port name] [get_property $port direction]"
            }
        }
        $ports finish
        if {[lsort $lib_pins] != [lsort $lef_pins]} {
            write_list $report_dir/pins_$corner.txt $lib_pins
            error "read_views: pins of lrx_top_$corner.lib differ from lrx_top.lef (see pins_$corner.txt)"
        }
        puts "read_views: lrx_top_$corner.lib, cell lrx_top with the [llength $lib_pins] pins of the LEF"
    }
    exit
}

# NETLIST AND PARASITICS
# The netlist, the SPEF at both corners and one mode's SDC, as the parent's timing reads them
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_view lrx_top.v {read_verilog $views/lrx_top.v}
read_view "link of lrx_top.v" {link_design lrx_top}
foreach corner $::env(CORNERS) {
    read_view "lrx_top.spef at $corner" {read_spef -corner $corner $views/lrx_top.spef}
}

# CONSTRAINTS
# As sign-off reads them: neither the flow's free scan controls nor the views' omitted drivers
unset -nocomplain ::env(SCAN_CONTROLS_FREE) ::env(LRX_VIEWS)
set ::clock_tree_built 1
set sdc_file $::env(VIEW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command query_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [query_COMMAND {*}$args]
        if {![llength $found]} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}
read_view [file tail $sdc_file] {source $sdc_file}

# Inputs without an input delay must each start a timed path, as the resets do under their set_max_delay
set bare_inputs {}
foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
    foreach name [lrange $error 1 end] {
        if {![llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
            lappend bare_inputs $name
        }
    }
}
if {[llength $bare_inputs]} {
    error "read_views: inputs with neither an input delay nor a timed path: [join $bare_inputs {, }]"
}

set checks $::env(VIEW_SETUP_CHECKS)
sta::redirect_string_begin
set clean [check_setup -verbose {*}$checks]
set report [sta::redirect_string_end]
if {!$clean || [string trim $report] != ""} {
    puts $report
    error "read_views: check_setup with [file tail $sdc_file] is not clean"
}
puts "read_views: [file tail $sdc_file] with lrx_top.v and lrx_top.spef, check_setup $checks clean, every input\
    delayed or bounded"

# Every check, for the log only
sta::redirect_string_begin
check_setup
set report [sta::redirect_string_end]
foreach line [split [string trim $report] "\n"] {
    puts "read_views: check_setup with every check: $line"
}

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    lappend ports "[get_full_name $port] [get_property $port direction]"
}
write_list $report_dir/pins_netlist.txt $ports
