source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
if {[llength $::env(CORNERS)] != 1} {
    error "scan_en_arrival: load exactly one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
foreach name {CHECK_SPEF CHECK_SDC SCAN_EN_FILE} {
    if {![info exists ::env($name)] || $::env($name) == ""} { error "scan_en_arrival: $name is not given" }
}
set block [ord::get_db_block]

# SCAN FLOPS
# A scan flop is any instance whose master has both SE and SI
set scan_flops {}
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SE] == "NULL" || [$master findMTerm SI] == "NULL"} continue
    lappend scan_flops $inst
    dict incr masters [$master getName]
}
if {![llength $scan_flops]} { error "scan_en_arrival: no scan flop in $::env(CHECK_ODB)" }

# Self-test only: the SE pin of one scan flop is taken off its net in memory, as in a database with an open SE
if {[info exists ::env(SCAN_EN_OPEN)] && $::env(SCAN_EN_OPEN) != ""} {
    set opened [expr {$::env(SCAN_EN_OPEN) == "first" ? [lindex $scan_flops 0] : [$block findInst $::env(SCAN_EN_OPEN)]}]
    if {$opened == "NULL" || [$opened findITerm SE] == "NULL"} {
        error "scan_en_arrival: SCAN_EN_OPEN names no scan flop: $::env(SCAN_EN_OPEN)"
    }
    [$opened findITerm SE] disconnect
    puts "scan_en_arrival: SE of [$opened getName] disconnected for the self-test"
}

# PARASITICS AND CONSTRAINTS
# The SDC follows the parasitics, so that at_mean_arrival counts from the extracted clock arrivals
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
source $::env(CHECK_SDC)

# The SDC as OpenSTA holds it, with every port named, to read the case and input delay of scan_en
set sdc_copy $::env(SCAN_EN_FILE).sdc
write_sdc $sdc_copy
set stream [open $sdc_copy]
set sdc_lines [split [read $stream] "\n"]
close $stream
set case_value ""
set input_delays {}
foreach line $sdc_lines {
    if {![regexp {get_ports \{scan_en\}} $line]} continue
    if {[regexp {^set_case_analysis (\S+) } $line -> value]} { set case_value $value }
    if {[regexp {^set_input_delay } $line]} { lappend input_delays $line }
}

# Shift clock periods from the SDC; the budget takes the shortest clock that reaches a scan flop
set periods [dict create]
foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
}
if {![dict size $periods]} { error "scan_en_arrival: $::env(CHECK_SDC) defines no clock" }

# SCAN_EN FREED
# The shift SDC holds scan_en at 1, so the case is removed here
if {$case_value != ""} { unset_case_analysis [get_ports scan_en] }

# FAN-OUT OF SCAN_EN
# Followed through buffers and inverters. An SE pin is reached when it is on the tree, behind an even number of
# inverters, and has an arrival from scan_en. A pin off the net has no arrival.
proc scan_en_repeater {master} {
    if {![info exists ::scan_en_repeaters($master)]} {
        set cell [get_lib_cells -quiet */$master]
        set ::scan_en_repeaters($master) [expr {[llength $cell] && ([get_property [lindex $cell 0] is_buffer] ||
            [get_property [lindex $cell 0] is_inverter])}]
    }
    return $::scan_en_repeaters($master)
}
set tree_pins [dict create]
set other_loads {}
set inverted {}
set repeaters 0
set seen [dict create]
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net parity
    if {$net == "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] != "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getName] == "SE" && [$master findMTerm SI] != "NULL"} {
            dict set tree_pins $name 1
            if {$parity} { lappend inverted $name }
            continue
        }
        if {![$master isBlock] && [scan_en_repeater [$master getName]]} {
            incr repeaters
            set flip [get_property [lindex [get_lib_cells */[$master getName]] 0] is_inverter]
            foreach output [$inst getITerms] {
                if {[$output getIoType] == "OUTPUT" && [$output getNet] != "NULL"} {
                    lappend queue [list [$output getNet] [expr {$parity ^ $flip}]]
                }
            }
            continue
        }
        lappend other_loads "[$master getName]/[[$iterm getMTerm] getName]"
    }
}

# ARRIVALS AT THE SE PINS
proc scan_en_number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Without an input delay in the SDC, the flops of each clock are timed from scan_en switching at that clock's ideal
# edge at the block's pins (delay 0, max and min), one clock at a time, so that the shift SDC's exceptions between
# clocks (no hold check, latency ignored) do not apply to them
set flop_clock [dict create]
foreach inst $scan_flops {
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    dict set flop_clock "[$inst getName]/SE" [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : ""}]
}
set passes [expr {[llength $input_delays] ? [list sdc] : [dict keys $periods]}]

set reached [dict create]
set unreached {}
set untimed {}
set latest ""
set earliest ""
set worst_setup ""
set worst_hold ""
set clocks_reached [dict create]
set previous ""
foreach pass $passes {
    if {$pass != "sdc"} {
        if {$previous != ""} { unset_input_delay -clock $previous [get_ports scan_en] }
        set_input_delay -clock $pass -max 0 [get_ports scan_en]
        set_input_delay -clock $pass -min 0 [get_ports scan_en]
        set previous $pass
    }
    foreach inst $scan_flops {
        set name "[$inst getName]/SE"
        set pin [get_pins $name]
        set clock [dict get $flop_clock $name]
        if {$pass == [lindex $passes 0]} {
            if {![dict exists $tree_pins $name]} {
                lappend unreached $name
                continue
            }
            set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
            if {![scan_en_number $late] || ![scan_en_number $early]} {
                lappend unreached $name
                continue
            }
            dict set reached $name 1
            if {$latest == "" || $late > [lindex $latest 0]} { set latest [list $late $name] }
            if {$earliest == "" || $early < [lindex $earliest 0]} { set earliest [list $early $name] }
            if {$clock == ""} {
                lappend untimed $name
                continue
            }
            dict set clocks_reached $clock 1
        }
        if {![dict exists $reached $name] || ($pass != "sdc" && $clock != $pass)} continue
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![scan_en_number $setup] || ![scan_en_number $hold]} {
            lappend untimed $name
            continue
        }
        if {$worst_setup == "" || $setup < [lindex $worst_setup 0]} { set worst_setup [list $setup $name $clock] }
        if {$worst_hold == "" || $hold < [lindex $worst_hold 0]} { set worst_hold [list $hold $name $clock] }
    }
}
set reached [dict size $reached]

# BUDGET
set failures {}
if {$reached != [llength $scan_flops]} {
    lappend failures "SE pins reached $reached, scan flops in the database [llength $scan_flops]"
}
if {[info exists ::env(SCAN_FLOPS)] && $::env(SCAN_FLOPS) != "" && $::env(SCAN_FLOPS) != [llength $scan_flops]} {
    lappend failures "scan flops in the database [llength $scan_flops], expected $::env(SCAN_FLOPS)"
}
if {[llength $inverted]} { lappend failures "[llength $inverted] SE pins take scan_en inverted" }
if {[llength $untimed]} { lappend failures "[llength $untimed] reached SE pins have no setup or hold check" }
if {$latest == "" || $worst_setup == ""} { lappend failures "no timed SE pin" }
set period ""
dict for {clock value} $periods {
    if {[dict exists $clocks_reached $clock] && ($period == "" || $value < $period)} { set period $value }
}
if {$period == ""} { lappend failures "no clock of the SDC reaches a scan flop" }

set lines {}
lappend lines "scan_en arrival at corner $corner"
lappend lines "  database            $::env(CHECK_ODB)"
lappend lines "  parasitics          $::env(CHECK_SPEF)"
lappend lines "  constraints         $::env(CHECK_SDC)"
lappend lines "  scan_en in the SDC  case [expr {$case_value == "" ? "none" : $case_value}] (removed here),\
input delay [expr {[llength $input_delays] ? [join $input_delays "; "] : "none"}]"
if {![llength $input_delays]} {
    lappend lines "  timed from          the ideal edge of each flop's clock at the block's pins, input delay 0 (max and min)"
}
set period_text {}
dict for {clock value} $periods { lappend period_text "$clock [format %.1f $value]" }
lappend lines "  clock periods (ps)  [join $period_text ", "]"
lappend lines "  clocks at SE flops  [join [lsort [dict keys $clocks_reached]] ", "]"
lappend lines ""
set master_text {}
dict for {master count} $masters { lappend master_text "$master $count" }
lappend lines [format "%-40s %s" "scan flops in the database" "[llength $scan_flops] ([join $master_text ", "])"]
lappend lines [format "%-40s %d" "SE pins reached by scan_en" $reached]
lappend lines [format "%-40s %d" "buffers and inverters of the scan_en tree" $repeaters]
lappend lines [format "%-40s %d%s" "other loads of the scan_en tree" [llength $other_loads] \
    [expr {[llength $other_loads] ? " ([join [lsort -unique $other_loads] ", "])" : ""}]]
foreach name [lrange $unreached 0 9] { lappend lines "  not reached: $name" }
if {$latest != ""} {
    lassign $latest late late_pin
    lassign $earliest early early_pin
    set worst_pin [get_pins $late_pin]
    set transition [expr {max([get_property $worst_pin slew_max_rise], [get_property $worst_pin slew_max_fall])}]
    if {![scan_en_number $transition]} { lappend failures "no transition at $late_pin" }
    lappend lines [format "%-40s %.1f ps at %s" "latest arrival at an SE pin" $late $late_pin]
    lappend lines [format "%-40s %.1f ps at %s" "earliest arrival at an SE pin" $early $early_pin]
    lappend lines [format "%-40s %.1f ps" "transition at the latest SE pin" $transition]
}
if {$worst_setup != "" && $period != ""} {
    lassign $worst_setup setup setup_pin setup_clock
    lassign $worst_hold hold hold_pin hold_clock
    lappend lines [format "%-40s %.1f ps at %s (%s)" "worst setup slack of scan_en" $setup $setup_pin $setup_clock]
    lappend lines [format "%-40s %.1f ps at %s (%s)" "worst hold slack of scan_en" $hold $hold_pin $hold_clock]
    if {![llength $input_delays]} {
        # With delay 0, the setup slack is the latest the tester may switch scan_en after an edge, and the hold
        # slack below 0 is how long it must wait after that edge
        lappend lines [format "%-40s %.1f ps before the next edge (%.1f ps after an edge, period %.1f ps)" \
            "tester: scan_en switched at the pin by" [expr {$period - $setup}] $setup $period]
        lappend lines [format "%-40s %.1f ps after the edge" "tester: scan_en held at the pin for" [expr {max(0.0, -$hold)}]]
    }
    if {$setup < 0} {
        lappend failures [format "scan_en does not fit one shift cycle of %.1f ps: setup slack %.1f ps" $period $setup]
    } else {
        lappend lines [format "%-40s yes, %.1f ps of %.1f ps left" "fits one shift cycle" $setup $period]
    }
}
foreach failure $failures { lappend lines "FAIL: $failure" }
lappend lines "scan_en arrival $corner: [expr {[llength $failures] ? "FAIL" : "PASS"}]"

set out [open $::env(SCAN_EN_FILE) w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
file delete $sdc_copy
if {[llength $failures]} { exit 1 }
