source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl

# The ECO must repeat exactly, and the router's and the resizer's results depend on the thread count, which
# flow/flow.mk pins (ECO_CORES)
set_thread_count $::env(NUM_CORES)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stop [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : ""}]
# A round's files are named after it: 6_eco for the first, 6_eco2 for the second, which starts from the first
# round's routed and extracted database without the clock trim
set eco_name [expr {[env_var_exists_and_non_empty ECO_NAME] ? $::env(ECO_NAME) : "6_eco"}]
set eco_input [expr {[env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "$results/6_final_pre_eco"}]
set eco_trim [expr {[env_var_exists_and_non_empty ECO_TRIM] ? $::env(ECO_TRIM) : 1}]
set block ""

# RESUME AT DETAILED ROUTING
# A run stopped by ECO_STOP=route leaves the legalized and globally routed database, with the changed nets' wires
# already destroyed and the change lists beside it
if {$start == "route"} {
    eco_load $results/${eco_name}_placed.odb
    set block [ord::get_db_block]
    set changes [open $results/${eco_name}_changes.txt]
    set rerouted {}
    # Net names hold escaped brackets, so lines are split as strings rather than as lists
    foreach line [split [read $changes] "\n"] {
        if {[regexp {^rerouted (.+)$} $line -> name]} { lappend rerouted $name }
    }
    close $changes
    set unguided 0
    foreach name $rerouted {
        set net [$block findNet $name]
        if {$net == "NULL" || [llength [$net getGuides]] == 0} { incr unguided }
    }
    if {$unguided} { error "eco: $unguided of [llength $rerouted] changed nets have no global route" }
    eco_step "global routes checked"
}

if {$start == ""} {
    # DATABASE AND EXTRACTED PARASITICS
    set spef_slow $eco_input.spef
    set spef_fast $eco_input.spef
    if {[env_var_exists_and_non_empty ECO_SPEF_SLOW]} { set spef_slow $::env(ECO_SPEF_SLOW) }
    if {[env_var_exists_and_non_empty ECO_SPEF_FAST]} { set spef_fast $::env(ECO_SPEF_FAST) }
    eco_load $eco_input.odb $spef_slow $spef_fast
    set block [ord::get_db_block]
    file delete $reports/${eco_name}_before.rpt
    set round_label [dict get {6_eco ECO 6_eco2 "ECO round 2" 6_eco4 "hold round"} $eco_name]
    eco_figures "before $round_label, func with shift budgets" $reports/${eco_name}_before.rpt
    eco_step "timing before the ECO"

    # STATE BEFORE THE EDITS
    # Taken without the fillers, which go now and come back after routing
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
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set pins_before [$net getName] [lsort $pins]
    }
    eco_step "fillers out, state before the edits"

    global_route -start_incremental
    eco_step "incremental global routing opened"

    # MACRO CLOCK GATES
    # Sized on the extracted parasitics after the snapshot, so that the resized gates count as changed and are rerouted
    if {$eco_trim} {
        source $::env(PROJECT_ROOT)/flow/hang_macro_clocks.tcl
        lrx_trim_macro_clocks $spef_slow $spef_fast
        eco_step "macro clock gates"
    }

    # SLEW AND CAPACITANCE
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
    repair_design_helper
    eco_step "repair_design"

    # SETUP AND HOLD
    repair_timing_helper -setup
    eco_step "repair_timing -setup"
    repair_timing_helper -hold
    eco_step "repair_timing -hold"
    eco_figures "after repair, new nets without wires"

    # LEGALIZATION OF NEW AND RESIZED CELLS
    # Every other cell is locked, so that the legalizer moves only what the repairs changed; they are placed again after
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] != "PLACED"} continue
        if {![dict exists $master_before $name]} continue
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
    eco_step "detailed_placement"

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
    set rerouted [dict create]
    foreach inst $changed_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net == "NULL" || [$net isSpecial]} continue
            dict set rerouted [$net getName] 1
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [lsort $pins]} {
            dict set rerouted $name 1
        }
    }
    set rerouted [lsort [dict keys $rerouted]]
    set removed 0
    dict for {name master} $master_before {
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

    # INCREMENTAL GLOBAL ROUTING
    foreach name $rerouted {
        set net [$block findNet $name]
        if {[$net getWire] != "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt
    eco_step "incremental global routing"

    if {$stop == "route"} {
        orfs_write_db $results/${eco_name}_placed.odb
        eco_step "database before detailed routing written"
        puts "eco: stopped before detailed routing (ECO_STOP=route)"
        exit
    }
}

# INCREMENTAL DETAILED ROUTING
set route_args [list -output_drc $reports/${eco_name}_drc.rpt -output_maze $results/${eco_name}_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# DRT-1231 (a pin without access point) can stop the router on nets that the ECO never touched. Their wires are
# destroyed too and the routing repeated, up to three times.
for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} break
    set access_nets [eco_access_nets "$message\n$route_log"]
    if {$attempt > 3 || ![llength $access_nets]} { error "eco: detailed_route failed: $message" }
    puts "eco: DRT-1231 on [llength $access_nets] nets, routing again without their wires: $access_nets"
    foreach name $access_nets {
        set net [$block findNet $name]
        if {[$net getWire] != "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set summary [open $reports/${eco_name}_changes.rpt a]
    puts $summary [format "nets rerouted after DRT-1231, attempt %d  %6d" $attempt [llength $access_nets]]
    close $summary
    eco_step "detailed_route attempt $attempt"
}
eco_step "detailed_route"

set violations [eco_violation_count $reports/${eco_name}_drc.rpt]

# VIOLATIONS LEFT
# The router can leave markers that its later iterations no longer move: run r19's first round kept 274 from its
# third iteration to its eighth, most of them between nets that the round never touched. The wires of every signal
# net that a marker names are destroyed and the routing repeated, up to three times. The repeats end once one leaves
# as many markers on the same nets as the one before: in run r20 three repeats of 22 minutes each left the same 52.
set marked_before {}
for {set repeat 1} {$violations > 0 && $repeat <= 3} {incr repeat} {
    set marked [lsort [eco_violation_nets $reports/${eco_name}_drc.rpt]]
    if {![llength $marked]} break
    if {$repeat > 1 && $marked eq $marked_before && $violations >= $violations_before} {
        puts "eco: repeat [expr {$repeat - 1}] left the same $violations routing violations on the same nets, no further repeat"
        break
    }
    set marked_before $marked
    set violations_before $violations
    puts "eco: $violations routing violations, routing [llength $marked] nets again without their wires"
    foreach name $marked {
        set net [$block findNet $name]
        if {[$net getWire] != "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route {*}$route_args
    set violations [eco_violation_count $reports/${eco_name}_drc.rpt]
    set summary [open $reports/${eco_name}_changes.rpt a]
    puts $summary [format "nets rerouted for violations, repeat %d  %6d" $repeat [llength $marked]]
    close $summary
    eco_step "detailed_route repeat $repeat"
}

set summary [open $reports/${eco_name}_changes.rpt a]
puts $summary [format "routing violations left %6d" $violations]
close $summary
puts "eco: $violations routing violations left"

# ANTENNAS
# Rerouted long nets can break the antenna rules again
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }
    eco_step "antenna repair"
}
check_antennas -report_file $reports/${eco_name}_antennas.log
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $results/6_1_fill.odb
eco_step "fill, supplies and database"
