# pre_cts.tcl took the macros' clock gates off the tree. Each gate's clock pin now goes on the output net of an ungated
# tree buffer of core_clk, chosen so that the macro's arrival comes near the schedule's SS arrival. A tree net takes
# one gate at most, so that no buffer's load and slew grow by more than one pin. The gates are hung after the tree on
# the placement estimate (post_cts.tcl), hung again and sized after global routing on its parasitics (post_grt.tcl),
# and sized on the extracted database, where a gate that sizing leaves outside the window is hung on another tree net
# (lrx_trim_macro_clocks), which also sizes the clock gate above a register group of the schedule.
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

proc lrx_macro_offset {} {
    set offset ""
    foreach row [lrx_read_schedule $::env(LRX_SKEW_SCHEDULE)] {
        if {[lindex $row 1] == "macro"} { set offset [lindex $row 3] }
    }
    if {$offset == ""} { error "skew schedule: no macro group" }
    return $offset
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

proc lrx_macro_arrival {gate} {
    set arrival 0.0
    foreach pin [lrx_macro_pins $gate] { set arrival [expr {max($arrival, [lrx_arrival $pin])}] }
    return $arrival
}

proc lrx_macro_slew {gate} {
    set slew 0.0
    foreach pin [lrx_macro_pins $gate] {
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max_rise])}]
    }
    return $slew
}

# The skew schedule counts from the mean late arrival at core_clk's register clock pins, macros left out, as
# scripts/clock_report.py does. The signoff SDC's mean_clock_arrival is the midpoint of the early and late arrivals,
# 22 to 30 ps below the late mean at SS on run r07, and macros hung against it landed that much early.
proc lrx_register_mean {} {
    # A fresh session builds the timing graph only on a timing update
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst != "NULL" && [[$inst getMaster] isBlock]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} { error "hang: no register of core_clk" }
    return [expr {$sum / $count}]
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

# Clock sinks below a buffer, and -1 when a clock gate other than a macro gate lies below it
proc lrx_cone {inst macro_gates} {
    if {[info exists ::lrx_cone($inst)]} { return $::lrx_cone($inst) }
    set sinks 0
    set out [$inst findITerm Y]
    if {$out != "NULL" && [$out getNet] != "NULL"} {
        foreach load [[$out getNet] getITerms] {
            if {$load == $out} continue
            set load_inst [$load getInst]
            set master [[$load_inst getMaster] getName]
            if {[string match ICG* $master] && [lsearch -exact $macro_gates [$load_inst getName]] < 0} {
                set sinks -1
                break
            }
            if {[string match BUF* $master]} {
                set below [lrx_cone $load_inst $macro_gates]
                if {$below < 0} {
                    set sinks -1
                    break
                }
                incr sinks $below
            } else {
                incr sinks
            }
        }
    }
    set ::lrx_cone($inst) $sinks
    return $sinks
}

# CANDIDATE TREE NETS
# Output nets of core_clk's ungated tree buffers as {net arrival x y buffer penalty}. Nets above another clock gate are
# left out: on run r07 three macro gates hung on the delay buffers ahead of the Viterbi metric gate made it 22.6 ps
# later and the ACS registers 14 to 24 ps late. A net above more than a sixth of the registers costs 20 ps in the
# choice, since a gate with its wire there moves the mean arrival, which is the target itself.
proc lrx_hang_candidates {gates} {
    array unset ::lrx_cone
    set registers [llength [all_registers -clock core_clk -clock_pins]]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [$inst findITerm Y]
        if {$out == "NULL" || [$out getNet] == "NULL" || ![lrx_ungated $inst]} continue
        set cone [lrx_cone $inst $gates]
        if {$cone < 0} continue
        set penalty [expr {$cone > $registers / 6 ? 20.0 : 0.0}]
        lassign [$inst getLocation] x y
        lappend candidates [list [$out getNet] [lrx_arrival [$inst getName]/Y] $x $y [$inst getName] $penalty]
    }
    if {![llength $candidates]} { error "hang: no tree buffer found" }
    return $candidates
}

proc lrx_refresh_arrivals {candidates} {
    set refreshed {}
    foreach candidate $candidates {
        lassign $candidate net arrival x y name penalty
        lappend refreshed [list $net [lrx_arrival $name/Y] $x $y $name $penalty]
    }
    return $refreshed
}

# PARASITICS OF CHANGED NETS
# mode names the parasitics that arrivals are timed with: placement, global_routing or extracted. Global routes of
# the changed nets are redone incrementally, and an extracted database reads its SPEF again.
proc lrx_start_change {mode} {
    if {$mode == "global_routing"} { global_route -start_incremental }
}

proc lrx_end_change {mode} {
    if {$mode == "global_routing"} {
        global_route -end_incremental
        estimate_parasitics -global_routing
    } elseif {$mode == "extracted"} {
        dict for {corner spef} $::lrx_spef { read_spef -corner $corner $spef }
    } else {
        estimate_parasitics -placement
    }
}

proc lrx_connect_gate {gate net} {
    set clk [[[ord::get_db_block] findInst $gate] findITerm CLK]
    if {[$clk getNet] != "NULL"} { $clk disconnect }
    $clk connect $net
}

proc lrx_source_buffer {gate} {
    set net [[[[ord::get_db_block] findInst $gate] findITerm CLK] getNet]
    if {$net == "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

proc lrx_report_macros {label} {
    set target [expr {[lrx_register_mean] + [lrx_macro_offset]}]
    puts [format "%s: target %.1f ps at SS" $label $target]
    set worst 0.0
    foreach gate [lrx_macro_gates] {
        set error [expr {[lrx_macro_arrival $gate] - $target}]
        if {abs($error) > abs($worst)} { set worst $error }
        puts [format "%s: %-45s %-20s on %-30s %+6.1f ps, slew %5.1f ps" $label $gate \
            [[[[ord::get_db_block] findInst $gate] getMaster] getName] [lrx_source_buffer $gate] $error [lrx_macro_slew $gate]]
    }
    puts [format "%s: worst macro arrival error %+.1f ps" $label $worst]
}

# HANG
# Sizing can only delay a macro, so a hang that sizes afterwards aims 15 ps ahead of the target. A gate stays once its
# macro lands within 10 ps of the aim. After the tree (placement mode) the gates are hung on the target and not sized,
# the step that post_cts.tcl's repair was seen to follow on run r07; the hook after global routing sizes them.
set ::lrx_hang_lead 15.0
set ::lrx_hang_window 10.0

proc lrx_hang_macro_gates {{mode placement}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set gates [lrx_macro_gates]
    set sizing [expr {$mode != "placement"}]
    set offset [expr {[lrx_macro_offset] - ($sizing ? $::lrx_hang_lead : 0.0)}]
    set target [expr {[lrx_register_mean] + $offset}]
    set candidates [lrx_hang_candidates $gates]
    puts "hang: [llength $candidates] tree nets of core_clk as candidates, $mode parasitics"

    # Each gate's delay from its source buffer to the macro is taken as its own part, measured on its first source,
    # plus a part that grows with the distance to the source, fitted over all rounds, plus the gate's error in the
    # round before. A gate off the tree starts on its nearest candidate.
    set own_delay [dict create]
    set correction [dict create]
    set best_seen [dict create]
    set samples {}
    set per_micron 0.3
    set moving $gates
    for {set round 0} {$round <= 5} {incr round} {
        set used [dict create]
        foreach gate $gates {
            if {[lsearch -exact $moving $gate] < 0} { dict set used [lrx_source_buffer $gate] 1 }
        }
        lrx_start_change $mode
        foreach gate $moving {
            set inst [$block findInst $gate]
            lassign [$inst getLocation] gx gy
            set current [lrx_source_buffer $gate]
            set best ""
            set best_cost 1e12
            foreach candidate $candidates {
                lassign $candidate net arrival x y name penalty
                if {[dict exists $used $name]} continue
                set distance [expr {double(abs($x - $gx) + abs($y - $gy)) / $dbu}]
                if {![dict exists $own_delay $gate]} {
                    set cost [expr {$name == $current ? -1 : $distance + $penalty}]
                } else {
                    set predicted [expr {$arrival + [dict get $own_delay $gate] + $per_micron * $distance \
                        + [dict get $correction $gate]}]
                    set cost [expr {abs($predicted - $target) + 0.1 * $distance + $penalty}]
                }
                if {$cost < $best_cost} { set best_cost $cost; set best $candidate }
            }
            if {$best == ""} { error "hang: no free tree net left for $gate" }
            lassign $best net arrival x y name penalty
            dict set used $name 1
            if {$name != $current} { lrx_connect_gate $gate $net }
            set distance [expr {double(abs($x - $gx) + abs($y - $gy)) / $dbu}]
            dict set source $gate [list $arrival $distance $name]
        }
        lrx_end_change $mode

        set target [expr {[lrx_register_mean] + $offset}]
        set worst_error 0.0
        set next {}
        foreach gate $moving {
            lassign [dict get $source $gate] source_arrival distance name
            set arrival [lrx_macro_arrival $gate]
            set delay [expr {$arrival - $source_arrival}]
            if {![dict exists $own_delay $gate]} {
                dict set own_delay $gate [expr {$delay - $per_micron * $distance}]
                dict set correction $gate 0.0
            } else {
                lappend samples [list [expr {$delay - [dict get $own_delay $gate]}] $distance]
                set predicted [expr {$source_arrival + [dict get $own_delay $gate] + $per_micron * $distance}]
                dict set correction $gate [expr {$arrival - $predicted}]
            }
            set error [expr {$arrival - $target}]
            if {abs($error) > abs($worst_error)} { set worst_error $error }
            if {![dict exists $best_seen $gate] || abs($error) < abs([lindex [dict get $best_seen $gate] 0])} {
                dict set best_seen $gate [list $error $name]
            }
            if {abs($error) > $::lrx_hang_window} { lappend next $gate }
            puts [format "hang: round %d %-45s on %-30s %5.1f um %6.1f ps (%+.1f)" $round $gate $name $distance \
                $arrival $error]
        }
        puts [format "hang: round %d target %.1f ps, worst error %+.1f ps, %d gates to move" $round $target \
            $worst_error [llength $next]]
        set moving $next
        if {![llength $moving]} break
        set sum_product 0.0
        set sum_square 0.0
        foreach sample $samples {
            lassign $sample extra distance
            set sum_product [expr {$sum_product + $extra * $distance}]
            set sum_square [expr {$sum_square + $distance * $distance}]
        }
        if {$sum_square > 0} { set per_micron [expr {$sum_product / $sum_square}] }
        puts [format "hang: %.3f ps a micron from source buffer to gate" $per_micron]
        set candidates [lrx_refresh_arrivals $candidates]
    }

    # Gates still outside the window go back to the source that came nearest in any round
    if {[llength $moving]} {
        lrx_start_change $mode
        foreach gate $moving {
            set name [lindex [dict get $best_seen $gate] 1]
            if {$name != [lrx_source_buffer $gate]} {
                lrx_connect_gate $gate [[[$block findInst $name] findITerm Y] getNet]
            }
        }
        lrx_end_change $mode
    }
    if {$sizing} { lrx_size_macro_gates $mode }
    lrx_report_macros hang
}

# GATE SIZES
# A smaller or slower gate of the same row height delays its macro without a new wire and fits where the ICGx5
# stands. A gate that changes master loses the estimated parasitics of its two nets, so every gate, each on a net of
# its own, is timed at one size at a time with the parasitics estimated again. Parasitics read from a SPEF stay with
# the nets, so on the extracted database each gate is timed at each size directly.
set ::lrx_gate_sizes {ICGx5_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx2_ASAP7_75t_SL
    ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L
    ICGx5_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx2_ASAP7_75t_R}
# Macro clock slew limit at SS, below the sign-off limit of 320 ps to leave room for the extracted wires
set ::lrx_macro_slew_limit 250.0

proc lrx_size_macro_gates {mode} {
    set block [ord::get_db_block]
    set gates [lrx_macro_gates]
    set present [dict create]
    foreach gate $gates { dict set present $gate [[[$block findInst $gate] getMaster] getName] }
    if {$mode == "extracted"} {
        lrx_size_in_place $gates
        return
    }

    # Arrival and slew of every gate at every size, {gate {size {arrival slew}}}
    set timed [dict create]
    foreach size $::lrx_gate_sizes {
        lrx_start_change $mode
        foreach gate $gates { [$block findInst $gate] swapMaster [[ord::get_db] findMaster $size] }
        lrx_end_change $mode
        foreach gate $gates { dict set timed $gate $size [list [lrx_macro_arrival $gate] [lrx_macro_slew $gate]] }
    }
    set target [expr {[lrx_register_mean] + [lrx_macro_offset]}]
    lrx_start_change $mode
    foreach gate $gates {
        set best [dict get $present $gate]
        lassign [dict get $timed $gate $best] arrival slew
        set best_error [expr {$arrival - $target}]
        foreach size $::lrx_gate_sizes {
            lassign [dict get $timed $gate $size] arrival slew
            set error [expr {$arrival - $target}]
            if {$slew <= $::lrx_macro_slew_limit && abs($error) < abs($best_error) - 0.5} {
                set best $size
                set best_error $error
            }
        }
        [$block findInst $gate] swapMaster [[ord::get_db] findMaster $best]
        puts [format "size: %-45s %-20s %+.1f ps" $gate $best $best_error]
    }
    lrx_end_change $mode
}

proc lrx_size_in_place {gates} {
    set block [ord::get_db_block]
    set target [expr {[lrx_register_mean] + [lrx_macro_offset]}]
    foreach gate $gates {
        set inst [$block findInst $gate]
        set best [[$inst getMaster] getName]
        set best_error [expr {[lrx_macro_arrival $gate] - $target}]
        foreach size $::lrx_gate_sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            set error [expr {[lrx_macro_arrival $gate] - $target}]
            if {[lrx_macro_slew $gate] <= $::lrx_macro_slew_limit && abs($error) < abs($best_error) - 0.5} {
                set best $size
                set best_error $error
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        puts [format "size: %-45s %-20s %+.1f ps" $gate $best $best_error]
    }
}

# HANG ON THE EXTRACTED DATABASE
# A gate that sizing leaves outside the window moves to another free tree net within reach, with the size that
# comes nearest its target. A net that gains a pin has no extracted wire to it until routing and extraction run
# again, so the gate's clock arrival is predicted: the arrival at the candidate net's pin nearest to the gate, plus
# 0.3 ps a micron from there, the starting value of the hang above. The gate's delay from its clock pin to the macro
# is timed at each size on its present net, and a size far from the present one costs 0.2 ps for each ps of delay
# that it adds or takes away, since the corners scale a slow gate's delay differently. On run r09 the channel-estimate memory's gate stayed 26.4 ps late after
# sizing: its clock pin read 241.4 ps at SS where another load of the same net at the same distance read 222.8 ps.
set ::lrx_rehang_reach 20.0
set ::lrx_rehang_per_micron 0.3

proc lrx_pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "hang: pin [$iterm getName] has no location" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc lrx_rehang_extracted {gates} {
    set block [ord::get_db_block]
    set target [expr {[lrx_register_mean] + [lrx_macro_offset]}]
    set candidates [lrx_hang_candidates $gates]
    set moves {}
    foreach gate $gates {
        set error [expr {[lrx_macro_arrival $gate] - $target}]
        if {abs($error) <= $::lrx_hang_window} continue
        set inst [$block findInst $gate]
        set clk [$inst findITerm CLK]
        lassign [lrx_pin_xy $clk] gx gy
        set present [[$inst getMaster] getName]
        # Delay from the clock pin to the macro, and the macro's clock slew, at each size on the present net
        set delays [dict create]
        foreach size [lsort -unique [concat $::lrx_gate_sizes $present]] {
            $inst swapMaster [[ord::get_db] findMaster $size]
            dict set delays $size [list [expr {[lrx_macro_arrival $gate] - [lrx_arrival $gate/CLK]}] [lrx_macro_slew $gate]]
        }
        $inst swapMaster [[ord::get_db] findMaster $present]
        set present_delay [lindex [dict get $delays $present] 0]
        set used [dict create]
        foreach other $gates { dict set used [[[[$block findInst $other] findITerm CLK] getNet] getName] 1 }
        set best ""
        set best_cost 1e12
        foreach candidate $candidates {
            lassign $candidate net arrival x y name penalty
            if {[dict exists $used [$net getName]]} continue
            # Nearest pin of the candidate net, its driver included
            set reach ""
            foreach iterm [$net getITerms] {
                lassign [lrx_pin_xy $iterm] px py
                set distance [expr {abs($px - $gx) + abs($py - $gy)}]
                if {$reach == "" || $distance < [lindex $reach 0]} {
                    set reach [list $distance [get_property [get_pins [$iterm getName]] arrival_max_rise]]
                }
            }
            lassign $reach distance pin_arrival
            if {$distance > $::lrx_rehang_reach} continue
            set clock_arrival [expr {$pin_arrival + $::lrx_rehang_per_micron * $distance}]
            dict for {size timed} $delays {
                lassign $timed delay slew
                if {$slew > $::lrx_macro_slew_limit} continue
                set predicted [expr {$clock_arrival + $delay - $target}]
                set cost [expr {abs($predicted) + 0.1 * $distance + 0.2 * abs($delay - $present_delay) + $penalty}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $net $name $size $distance $predicted]
                }
            }
        }
        if {$best == ""} {
            puts [format "rehang: %-45s %+.1f ps, no free tree net within %.0f um" $gate $error $::lrx_rehang_reach]
            continue
        }
        lassign $best net name size distance predicted
        if {abs($predicted) > abs($error) - 5.0} {
            puts [format "rehang: %-45s %+.1f ps, best move %s %s predicts %+.1f ps, left" $gate $error $name $size $predicted]
            continue
        }
        lrx_connect_gate $gate $net
        $inst swapMaster [[ord::get_db] findMaster $size]
        dict set used [$net getName] 1
        lappend moves $gate
        puts [format "rehang: %-45s %+.1f ps, to %s at %.1f um as %s, predicted %+.1f ps" $gate $error $name \
            $distance $size $predicted]
    }
    return $moves
}

# REGISTER GROUPS BEHIND ONE CLOCK GATE
# A schedule group of kind registers whose registers all hang below one clock gate is moved as a whole by that
# gate's size. The size that brings the group's worst member nearest its target at SS is kept, since the tolerance
# holds every member. On run r09 the Viterbi metric gate was the synthesized ICGx1 of RVT, and the ACS registers lay
# 7.3 to 20.1 ps late at SS after the ECO.
set ::lrx_group_gate_sizes [concat $::lrx_gate_sizes {ICGx1_ASAP7_75t_SL ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_R}]

# The clock gate above a register: its clock net's driver, and the drivers above it through buffers
proc lrx_gate_above {iterm} {
    set net [$iterm getNet]
    while {$net != "NULL"} {
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} { set driver [$load getInst] }
        }
        if {$driver == ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc lrx_group_worst {pins target} {
    set worst 0.0
    foreach pin $pins {
        set error [expr {[get_property $pin arrival_max_rise] - $target}]
        if {abs($error) > abs($worst)} { set worst $error }
    }
    return $worst
}

proc lrx_trim_register_groups {} {
    set block [ord::get_db_block]
    set mean [lrx_register_mean]
    set sinks [all_registers -clock core_clk -clock_pins]
    foreach row [lrx_read_schedule $::env(LRX_SKEW_SCHEDULE)] {
        lassign $row group kind match ss ff tolerance
        if {$kind != "registers"} continue
        set patterns [split $match ","]
        set pins {}
        set gates [dict create]
        foreach pin $sinks {
            set name [get_full_name [get_cells -of_objects $pin]]
            set hit 0
            foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
            if {!$hit} continue
            lappend pins $pin
            dict set gates [lrx_gate_above [sta::sta_to_db_pin $pin]] 1
        }
        if {![llength $pins]} { error "trim: group $group matches no register" }
        if {[dict size $gates] != 1 || [dict keys $gates] == ""} {
            puts "trim: group $group has [dict size $gates] clock gates above it, left"
            continue
        }
        set gate [dict keys $gates]
        set inst [$block findInst $gate]
        set target [expr {$mean + $ss}]
        set best [[$inst getMaster] getName]
        set best_worst [lrx_group_worst $pins $target]
        puts [format "trim: group %s, %d registers below %s (%s), worst %+.1f ps at SS" $group [llength $pins] \
            $gate $best $best_worst]
        foreach size $::lrx_group_gate_sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            set worst [lrx_group_worst $pins $target]
            set slew [get_property [get_pins $gate/GCLK] slew_max_rise]
            puts [format "trim: group %s with %-20s worst %+.1f ps, gate slew %.1f ps" $group $size $worst $slew]
            if {$slew <= $::lrx_macro_slew_limit && abs($worst) < abs($best_worst) - 0.5} {
                set best $size
                set best_worst $worst
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        puts [format "trim: group %s gate %s as %s, worst %+.1f ps at SS" $group $gate $best $best_worst]
    }
}

# ECO ON THE EXTRACTED DATABASE
# The gates are sized first, since a size keeps every wire, so the SPEF files that the caller has read for each
# corner time the result. A gate that sizing leaves outside the window is hung on another tree net (above), and the
# clock gates of register groups are sized. The SPEF is then read again; the caller routes the changed gates' nets
# again.
proc lrx_trim_macro_clocks {spef_slow spef_fast} {
    set ::lrx_spef [dict create slow $spef_slow fast $spef_fast]
    lrx_report_macros trim_before
    lrx_size_macro_gates extracted
    lrx_report_macros trim_sized
    lrx_rehang_extracted [lrx_macro_gates]
    lrx_trim_register_groups
    lrx_end_change extracted
    lrx_report_macros trim
}
