set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CONSTRAINTS
# Every object query in the SDC must match something; a query that matches nothing is an error here
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command query_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [query_COMMAND {*}$args]
        if {![llength $found]} {
            fail "COMMAND $args matches nothing"
        }
        return $found
    }]
}
set sdc_file $::env(CHECK_SDC)
if {[catch {source $sdc_file} message]} {
    fail "$sdc_file: $message"
}
puts "Read $sdc_file"

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {$::env(CHECK_ENDPOINTS)} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
        if {[string trim $line] ne ""} {
            fail "check_setup: [string trim $line]"
        }
    }
} else {
    puts "Endpoints are not checked with $sdc_file"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} {
    fail "no macro in the database"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name has orientation [$inst getOrient], not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
puts "Checked [llength $macros] macros"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no supply net $net"
    } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures} {
    puts "FLOW CHECKS FAILED: $failures"
    exit 1
}
puts "FLOW CHECKS PASSED"
