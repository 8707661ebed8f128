# AFTER THE CLOCK TREE
# Port delays count from the mean clock arrival, which exists only once the tree is built, so the SDC is read again
set ::clock_tree_built 1
source $::env(LRX_SDC_FILE)
estimate_parasitics -placement

# MACRO CLOCK PINS AT THEIR SCHEDULED ARRIVAL
# pre_cts.tcl took the macros' clock gates off the tree. Each gate's clock pin now goes on the net of the tree buffer
# whose output arrival, plus the gate's own delay to the macro, comes nearest the schedule's SS arrival; nearer
# buffers are preferred at 0.1 ps a micron. The gate's delay is first taken as 30 ps and then as measured, for three
# rounds.
proc lrx_read_schedule {path} {
    set rows {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != 6} { error "skew schedule: unparsed line '$line'" }
        lappend rows $line
    }
    close $file
    return $rows
}

proc lrx_hang_macro_gates {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set offset ""
    foreach row [lrx_read_schedule $::env(LRX_SKEW_SCHEDULE)] {
        if {[lindex $row 1] == "macro"} { set offset [lindex $row 3] }
    }
    if {$offset == ""} { error "skew schedule: no macro group" }
    set mean [mean_clock_arrival core_clk slow]
    set target [expr {$mean + $offset}]
    puts [format "post_cts: mean core_clk arrival %.1f ps at SS, macro target %.1f ps" $mean $target]

    # Candidate nets: outputs of the tree's buffers on core_clk
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set out [$inst findITerm Y]
        if {$out == "NULL" || [$out getNet] == "NULL"} continue
        set pin [get_pins [$inst getName]/Y]
        set names {}
        foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
        if {[lsearch -exact $names core_clk] < 0} continue
        lassign [$inst getLocation] x y
        lappend candidates [list [$out getNet] [get_property $pin arrival_max_rise] $x $y [$inst getName]]
    }
    puts "post_cts: [llength $candidates] tree buffers of core_clk as candidates"
    if {![llength $candidates]} { error "post_cts: no tree buffer found" }

    set delay [dict create]
    foreach gate $::lrx_macro_gates { dict set delay $gate 30.0 }
    for {set round 1} {$round <= 3} {incr round} {
        foreach gate $::lrx_macro_gates {
            set inst [$block findInst $gate]
            set clk [$inst findITerm CLK]
            if {[$clk getNet] != "NULL"} { $clk disconnect }
            lassign [$inst getLocation] gx gy
            set best ""
            set best_cost 1e9
            foreach candidate $candidates {
                lassign $candidate net arrival x y
                set distance [expr {double(abs($x - $gx) + abs($y - $gy)) / $dbu}]
                set cost [expr {abs($arrival + [dict get $delay $gate] - $target) + 0.1 * $distance}]
                if {$cost < $best_cost} { set best_cost $cost; set best $candidate }
            }
            $clk connect [lindex $best 0]
            dict set ::lrx_gate_source $gate $best
        }
        estimate_parasitics -placement
        set worst 0.0
        foreach gate $::lrx_macro_gates {
            set inst [$block findInst $gate]
            set net [[$inst findITerm GCLK] getNet]
            set source [dict get $::lrx_gate_source $gate]
            set source_arrival [get_property [get_pins [lindex $source 4]/Y] arrival_max_rise]
            foreach load [$net getITerms] {
                if {![[[$load getInst] getMaster] isBlock]} continue
                set arrival [get_property [get_pins [$load getName]] arrival_max_rise]
                dict set delay $gate [expr {$arrival - $source_arrival}]
                set error [expr {$arrival - $target}]
                if {abs($error) > abs($worst)} { set worst $error }
                puts [format "post_cts: round %d %-45s on %-28s %7.1f ps (%+.1f)" $round [$load getName] \
                    [lindex $source 4] $arrival $error]
            }
        }
        puts [format "post_cts: round %d worst macro arrival error %+.1f ps" $round $worst]
    }
}
lrx_hang_macro_gates

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
