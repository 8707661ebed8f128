# pre_cts.tcl took the macros' clock gates off the tree. Each gate's clock pin now goes on the output net of an ungated
# tree buffer of core_clk, chosen so that the macro's arrival comes nearest the schedule's SS arrival. A tree net
# takes one gate at most, so that no buffer's load and slew grow by more than one pin.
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

proc lrx_macro_pins {gate} {
    set pins {}
    set inst [[ord::get_db_block] findInst $gate]
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { lappend pins [$load getName] }
    }
    return $pins
}

proc lrx_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc lrx_macro_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gclk [$inst findITerm GCLK]
        set macro_loads 0
        set other_loads 0
        foreach load [[$gclk getNet] getITerms] {
            if {$load == $gclk} continue
            if {[[[$load getInst] getMaster] isBlock]} { incr macro_loads } else { incr other_loads }
        }
        if {$macro_loads != 0 && $other_loads == 0} { lappend gates [$inst getName] }
    }
    return $gates
}

# True when the buffer's clock comes from the core_clk port through buffers only (tree, root and the tree builder's
# delay buffers), so through no clock gate
proc lrx_ungated {inst} {
    if {[info exists ::lrx_ungated($inst)]} { return $::lrx_ungated($inst) }
    set result 0
    set net [[$inst findITerm A] getNet]
    if {$net != "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] == "core_clk"} { set result 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} { set result [lrx_ungated $driver] }
        }
    }
    set ::lrx_ungated($inst) $result
    return $result
}

proc lrx_hang_macro_gates {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set gates [lrx_macro_gates]
    set offset ""
    foreach row [lrx_read_schedule $::env(LRX_SKEW_SCHEDULE)] {
        if {[lindex $row 1] == "macro"} { set offset [lindex $row 3] }
    }
    if {$offset == ""} { error "skew schedule: no macro group" }
    set mean [mean_clock_arrival core_clk slow]
    set target [expr {$mean + $offset}]
    puts [format "hang: mean core_clk arrival %.1f ps at SS, macro target %.1f ps" $mean $target]

    # Candidate nets: outputs of core_clk's tree buffers ahead of every clock gate
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [$inst findITerm Y]
        if {$out == "NULL" || [$out getNet] == "NULL" || ![lrx_ungated $inst]} continue
        lassign [$inst getLocation] x y
        lappend candidates [list [$out getNet] [lrx_arrival [$inst getName]/Y] $x $y [$inst getName]]
    }
    puts "hang: [llength $candidates] ungated tree buffers of core_clk as candidates"
    if {![llength $candidates]} { error "hang: no tree buffer found" }

    # Each gate's delay from its source buffer to the macro is taken as its own part, measured with the gate on its
    # nearest candidate, plus a part that grows with the distance to the source, fitted over all rounds
    set own_delay [dict create]
    set best_seen [dict create]
    set samples {}
    set per_micron 0.0
    for {set round 0} {$round <= 4} {incr round} {
        set used [dict create]
        foreach gate $gates {
            set inst [$block findInst $gate]
            set clk [$inst findITerm CLK]
            if {[$clk getNet] != "NULL"} { $clk disconnect }
        }
        foreach gate $gates {
            set inst [$block findInst $gate]
            lassign [$inst getLocation] gx gy
            set best ""
            set best_cost 1e12
            foreach candidate $candidates {
                lassign $candidate net arrival x y name
                if {[dict exists $used $name]} continue
                set distance [expr {double(abs($x - $gx) + abs($y - $gy)) / $dbu}]
                if {$round == 0} {
                    set cost $distance
                } else {
                    set predicted [expr {$arrival + [dict get $own_delay $gate] + $per_micron * $distance}]
                    set cost [expr {abs($predicted - $target) + 0.1 * $distance}]
                }
                if {$cost < $best_cost} { set best_cost $cost; set best $candidate }
            }
            if {$best == ""} { error "hang: no free tree net left for $gate" }
            dict set used [lindex $best 4] 1
            [$inst findITerm CLK] connect [lindex $best 0]
            lassign $best net arrival x y name
            dict set source $gate [list $arrival [expr {double(abs($x - $gx) + abs($y - $gy)) / $dbu}] $name]
        }
        estimate_parasitics -placement

        set worst_error 0.0
        foreach gate $gates {
            lassign [dict get $source $gate] source_arrival distance name
            set arrival 0.0
            foreach pin [lrx_macro_pins $gate] {
                set arrival [expr {max($arrival, [lrx_arrival $pin])}]
            }
            set delay [expr {$arrival - $source_arrival}]
            if {$round == 0} {
                dict set own_delay $gate $delay
            } else {
                lappend samples [list [expr {$delay - [dict get $own_delay $gate]}] $distance]
            }
            set error [expr {$arrival - $target}]
            if {abs($error) > abs($worst_error)} { set worst_error $error }
            if {![dict exists $best_seen $gate] || abs($error) < abs([lindex [dict get $best_seen $gate] 0])} {
                dict set best_seen $gate [list $error $name]
            }
            puts [format "hang: round %d %-45s on %-30s %5.1f um %6.1f ps (%+.1f)" $round $gate $name $distance \
                $arrival $error]
        }
        puts [format "hang: round %d worst macro arrival error %+.1f ps" $round $worst_error]
        if {$round > 0 && abs($worst_error) <= 5.0} break
        set sum_product 0.0
        set sum_square 0.0
        foreach sample $samples {
            lassign $sample extra distance
            set sum_product [expr {$sum_product + $extra * $distance}]
            set sum_square [expr {$sum_square + $distance * $distance}]
        }
        if {$sum_square > 0} { set per_micron [expr {$sum_product / $sum_square}] }
        if {$round == 0} { set per_micron 0.3 }
        puts [format "hang: %.3f ps a micron from source buffer to gate" $per_micron]
    }

    # Each gate goes back to the source that came nearest in any round
    foreach gate $gates {
        set clk [[$block findInst $gate] findITerm CLK]
        $clk disconnect
        $clk connect [[[$block findInst [lindex [dict get $best_seen $gate] 1]] findITerm Y] getNet]
    }
    estimate_parasitics -placement
    foreach gate $gates {
        set arrival 0.0
        foreach pin [lrx_macro_pins $gate] { set arrival [expr {max($arrival, [lrx_arrival $pin])}] }
        puts [format "hang: final %-45s on %-30s %6.1f ps (%+.1f)" $gate [lindex [dict get $best_seen $gate] 1] \
            $arrival [expr {$arrival - $target}]]
    }
}
