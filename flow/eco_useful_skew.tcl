# USEFUL SKEW ON CAPTURE REGISTERS
# A routed and extracted ECO database whose setup misses end at registers with margin after them gets a delay chain
# on the clock of those registers: the registers that match ECO_SKEW_MATCH and end a path under ECO_SKEW_SLACK at SS,
# grouped by the clock net that reaches them, are moved to a chain of buffers hung from that net, one stage at a time,
# until the group's worst setup slack reaches ECO_SKEW_SLACK or ECO_SKEW_STAGES stages are in. Each stage takes the
# first master of ECO_SKEW_CELLS (slowest first) that keeps the group's clock arrival at or before the latest register
# arrival of the clock less ECO_SKEW_ARRIVAL_MARGIN, so that neither insertion delay nor skew grows; a stage that no
# master fits is taken out again. A register joins only if its own paths onward keep ECO_SKEW_SLACK at SS after the
# largest delay the chain may add (ECO_SKEW_STAGE_SS a stage) and its data input keeps hold at FF (ECO_SKEW_STAGE_FF
# a stage); the scan inputs that the later clock breaks are repaired with hold buffers.
# First, the registers of ECO_SKEW_MATCH that launch or capture a path under ECO_SKEW_SLACK take the ECO_SKEW_VT
# variant of their master, which has the same footprint and pins: the flow keeps scan flops out of the resizer
# (SDF* is a dont-use), so the repair rounds never swap them.
# The stage stops before detailed routing like flow/eco.tcl with ECO_STOP=route, and that script's ECO_START=route
# half routes it. Objects are found by timing query, so the stage depends only on the database and its extraction.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl

# The thread count is pinned by flow/flow.mk, so that the ECO repeats exactly
set_thread_count $::env(NUM_CORES)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set eco_name $::env(ECO_NAME)
set eco_input $::env(ECO_INPUT)
set match $::env(ECO_SKEW_MATCH)
set target $::env(ECO_SKEW_SLACK)
set max_stages $::env(ECO_SKEW_STAGES)
set prefix $::env(ECO_SKEW_PREFIX)
# The delay a stage may add at most, in ps at SS and FF, for the margins that decide who joins
set stage_most_ss $::env(ECO_SKEW_STAGE_SS)
set stage_most_ff $::env(ECO_SKEW_STAGE_FF)

eco_load $eco_input.odb $eco_input.spef $eco_input.spef
set block [ord::get_db_block]
set db [ord::get_db]
set masters {}
foreach name $::env(ECO_SKEW_CELLS) {
    set master [$db findMaster $name]
    if {$master == "NULL"} { error "eco_useful_skew: no master $name" }
    lappend masters $master
}
set arrival_margin $::env(ECO_SKEW_ARRIVAL_MARGIN)
file delete $reports/${eco_name}_before.rpt
eco_figures "before useful skew, func with shift budgets" $reports/${eco_name}_before.rpt

# STATE BEFORE THE EDITS
# The same snapshot as flow/eco_function.tcl takes (that script stays unchanged, since its content decides whether
# the functional edit runs again), taken without the fillers, which come back after routing
remove_fillers
set master_before [dict create]
set place_before [dict create]
foreach inst [$block getInsts] {
    dict set master_before [$inst getName] [[$inst getMaster] getName]
    dict set place_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] { lappend names [$iterm getName] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins_before [$net getName] [lsort $names]
}
eco_step "fillers out, state before the edits"

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_ROOT)/flow/pre_grt.tcl
global_route -start_incremental
eco_step "incremental global routing opened"

# REGISTER THRESHOLD VOLTAGE
# Repeated while a swap uncovers other registers; a swapped register keeps its place and its wires
set swapped {}
for {set pass 0} {$pass < 4} {incr pass} {
    set pins {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $target -group_path_count 100000 \
        -endpoint_path_count 20] {
        lappend pins [get_property $path startpoint] [get_property $path endpoint]
    }
    set swaps [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {![regexp $match [get_full_name $cell]]} continue
        set inst [sta::sta_to_db_inst $cell]
        set name [[$inst getMaster] getName]
        if {![regexp {^(SDF[HL]x[0-9]+_ASAP7_75t)_([A-Z]+)$} $name -> base vt] || $vt == $::env(ECO_SKEW_VT)} continue
        set faster [$db findMaster ${base}_$::env(ECO_SKEW_VT)]
        if {$faster == "NULL"} continue
        dict set swaps [$inst getName] [list $inst $faster]
    }
    if {![dict size $swaps]} break
    dict for {name swap} $swaps {
        lassign $swap inst faster
        $inst swapMaster $faster
        lappend swapped $name
    }
    eco_figures "after register VT swap, pass [expr {$pass + 1}], [dict size $swaps] registers"
}
eco_step "register VT swap"

# CANDIDATES
# Worst setup slack at SS into each register's data pin, onward from its clock pin, and hold at FF into its data pin
proc worst_slack {kind scene args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst == "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
set groups [dict create]
set report [open $reports/${eco_name}_skew.rpt w]
puts $report [format "# useful skew: registers matching %s with setup slack under %s ps at SS" $match $target]
puts $report "# register                              setup_in  setup_out  hold_d_ff  clock_net  joined"
# The paths are read first, since the next query frees them
set ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $target -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
}
foreach end $ends {
    lassign $end pin slack
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![regexp $match $name]} continue
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin == ""} continue
    set inst [sta::sta_to_db_inst $cell]
    set clock_net [[$inst findITerm CLK] getNet]
    set out [worst_slack max slow -from $clock_pin]
    set hold [worst_slack min fast -to $pin]
    set joined [expr {($out == "" || $out - $max_stages * $stage_most_ss >= $target) && \
        ($hold != "" && $hold - $max_stages * $stage_most_ff >= 0)}]
    puts $report [format "%-40s %8.1f  %9s  %9.1f  %s  %s" $name $slack \
        [expr {$out == "" ? "none" : [format %.1f $out]}] $hold [$clock_net getName] [expr {$joined ? "yes" : "no"}]]
    if {$joined} { dict lappend groups [$clock_net getName] [list $inst $pin $clock_pin] }
}
if {![dict size $groups]} { error "eco_useful_skew: no register matching $match may take a later clock" }
eco_step "candidates"

# DELAY CHAINS
# Clock arrivals are the late ones at SS, the new nets without wires (hence the margin). Each stage is placed at the
# mean of its group's registers; the legalizer moves it to the nearest free site.
proc group_slack {members} {
    set worst ""
    foreach member $members {
        set slack [worst_slack max slow -to [lindex $member 1]]
        if {$slack != "" && ($worst == "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}
proc group_arrival {members} {
    set latest ""
    foreach member $members {
        set arrival [get_property [lindex $member 2] arrival_max_rise]
        if {$latest == "" || $arrival > $latest} { set latest $arrival }
    }
    return $latest
}
set clock_pins [all_registers -clock $::env(ECO_SKEW_CLOCK) -clock_pins]
set latest ""
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest == "" || $arrival > $latest} { set latest $arrival }
}
set cap [expr {$latest - $arrival_margin}]
puts $report [format "latest register clock arrival of %s %.1f ps at SS, chains end by %.1f ps" \
    $::env(ECO_SKEW_CLOCK) $latest $cap]
set new_insts {}
set index 0
dict for {net_name members} $groups {
    set insts {}
    foreach member $members { lappend insts [lindex $member 0] }
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    set net [$block findNet $net_name]
    set before [group_slack $members]
    set arrival_before [group_arrival $members]
    set stages {}
    set slack $before
    while {$slack < $target && [llength $stages] < $max_stages} {
        set name "${prefix}${index}_[llength $stages]"
        set buffer [odb::dbInst_create $block [lindex $masters 0] $name]
        # The net takes a name of its own: a netlist cannot hold a wire and a cell of one name
        set next [odb::dbNet_create $block "${name}_clock"]
        $next setSigType [$net getSigType]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        foreach inst $insts {
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect $next
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set fits 0
        foreach master $masters {
            if {[$buffer getMaster] != $master} { $buffer swapMaster $master }
            if {[group_arrival $members] <= $cap} {
                set fits 1
                break
            }
        }
        if {!$fits} {
            foreach inst $insts {
                set iterm [$inst findITerm CLK]
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $next
            break
        }
        lappend new_insts $buffer
        lappend stages [[$buffer getMaster] getName]
        set net $next
        set slack [group_slack $members]
    }
    set names {}
    foreach inst $insts { lappend names [$inst getName] }
    puts $report [format "group %d from %s: %d registers, stages %s, worst setup %.1f ps before, %.1f ps after, clock %.1f ps before, %.1f ps after (new nets without wires): %s" \
        $index $net_name [llength $insts] [expr {[llength $stages] ? [join $stages ,] : "none"}] $before $slack \
        $arrival_before [group_arrival $members] [join $names " "]]
    incr index
}
eco_step "delay chains"

# SCAN INPUTS AND HOLD
# The later clock shortens the hold of the registers' scan inputs; the flow's hold repair mends them
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
repair_timing_helper -hold
eco_step "repair_timing -hold"
file delete $reports/${eco_name}_judged.rpt
eco_figures "after useful skew, new nets without wires" $reports/${eco_name}_judged.rpt

# LEGALIZATION
# Every cell that kept its master stays where it is
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] != "PLACED" || ![dict exists $master_before $name]} continue
    if {[dict get $master_before $name] != [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set padding 0
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} { set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) }
set_placement_padding -global -left $padding -right $padding
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
eco_step "legalization"

# CHANGED CELLS AND NETS
set added {}
set resized {}
set moved {}
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $master_before $name]} {
        if {[[$inst getMaster] isFiller]} continue
        lappend added $name
        lappend changed_insts $inst
        continue
    }
    set is_changed 0
    if {[dict get $master_before $name] != [[$inst getMaster] getName]} {
        lappend resized $name
        set is_changed 1
    }
    if {[dict get $place_before $name] != [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
        set is_changed 1
    }
    if {$is_changed} { lappend changed_insts $inst }
}
# A swap to a master of the same size and pin shapes keeps its wires
proc same_footprint {a b} {
    if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} { return 0 }
    foreach mterm [$a getMTerms] {
        set other [$b findMTerm [$mterm getName]]
        if {$other == "NULL"} { return 0 }
        set box [$mterm getBBox]
        set other_box [$other getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] != \
            [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} { return 0 }
    }
    return 1
}
set rerouted [dict create]
foreach inst $changed_insts {
    set name [$inst getName]
    if {[dict exists $master_before $name] && [dict get $place_before $name] == [list {*}[$inst getLocation] [$inst getOrient]] && \
        [same_footprint [$db findMaster [dict get $master_before $name]] [$inst getMaster]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] 1
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set names {}
    foreach iterm [$net getITerms] { lappend names [$iterm getName] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [lsort $names]} {
        dict set rerouted $name 1
    }
}
set rerouted [lsort [dict keys $rerouted]]
set removed 0
dict for {name kept} $master_before {
    if {[$block findInst $name] == "NULL"} { incr removed }
}
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets to reroute" \
    [llength $added] [llength $resized] [llength $moved] $removed [llength $rerouted]]
set changes [open $results/${eco_name}_changes.txt w]
foreach {kind names} [list added $added resized $resized moved $moved rerouted $rerouted] {
    foreach name $names { puts $changes "$kind $name" }
}
close $changes
set summary [open $reports/${eco_name}_changes.rpt w]
puts $summary [format "cells added     %6d" [llength $added]]
puts $summary [format "cells resized   %6d" [llength $resized]]
puts $summary [format "cells moved     %6d" [llength $moved]]
puts $summary [format "cells removed   %6d" $removed]
puts $summary [format "nets rerouted   %6d" [llength $rerouted]]
close $summary
puts $report "registers swapped to $::env(ECO_SKEW_VT): [llength $swapped]: [join $swapped " "]"
close $report

# INCREMENTAL GLOBAL ROUTING
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt
eco_step "incremental global routing"
set unguided 0
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net != "NULL" && [llength [$net getGuides]] == 0} { incr unguided }
}
if {$unguided} { error "eco_useful_skew: $unguided of [llength $rerouted] changed nets have no global route" }
orfs_write_db $results/${eco_name}_placed.odb
eco_step "database before detailed routing written"
