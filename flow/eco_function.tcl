source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl

# The thread count is pinned by flow/flow.mk, so that the ECO repeats exactly
set_thread_count $::env(NUM_CORES)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set eco_name $::env(ECO_NAME)
set eco_input $::env(ECO_INPUT)

# DATABASE, PARASITICS AND CONSTRAINTS
# The routed database and its extraction; the new nets have no parasitics until they are estimated below
eco_load $eco_input.odb $eco_input.spef $eco_input.spef
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file delete $reports/${eco_name}_before.rpt
eco_figures "before functional ECO, func with shift budgets" $reports/${eco_name}_before.rpt

# STATE BEFORE THE EDITS
# Taken without the fillers, which go now and come back after routing
remove_fillers
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set masters [dict create]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] { lappend names [$iterm getName] }
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return [list $masters $places $pins]
}

# Cells added, resized, moved and removed since a snapshot, and the nets that they and the edits touched
proc eco_changes {snapshot} {
    lassign $snapshot masters places pins
    set block [ord::get_db_block]
    set added {}
    set resized {}
    set moved {}
    set changed_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            if {[[$inst getMaster] isFiller]} continue
            lappend added $name
            lappend changed_insts $inst
            continue
        }
        set is_changed 0
        if {[dict get $masters $name] != [[$inst getMaster] getName]} {
            lappend resized $name
            set is_changed 1
        }
        if {[dict get $places $name] != [list {*}[$inst getLocation] [$inst getOrient]]} {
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
        set names {}
        foreach iterm [$net getITerms] { lappend names [$iterm getName] }
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        if {![dict exists $pins $name] || [dict get $pins $name] != [lsort $names]} {
            dict set rerouted $name 1
        }
    }
    set removed {}
    dict for {name master} $masters {
        if {[$block findInst $name] == "NULL"} { lappend removed $name }
    }
    return [list $added $resized $moved $removed [lsort [dict keys $rerouted]]]
}

# Wires of the changed nets go, and global routing gives them new routes
proc eco_global_route {rerouted report} {
    set block [ord::get_db_block]
    foreach name $rerouted {
        set net [$block findNet $name]
        if {$net != "NULL" && [$net getWire] != "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $report
}

set before [eco_snapshot]
eco_step "fillers out, state before the edits"

# The flow's global-routing layers and adjustments, as its floorplan and flow/pre_grt.tcl set them
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_ROOT)/flow/pre_grt.tcl
global_route -start_incremental
eco_step "incremental global routing opened"

# CONES OF THE RESYNTHESIZED UNIT
# Lines of scripts/eco_cones.py, split as strings since names hold escaped brackets
proc eco_read_cones {path} {
    set registers {}
    set leaves [dict create]
    set cells {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set words [split [string trim $line] " "]
        switch -- [lindex $words 0] {
            register { lappend registers [lrange $words 1 end] }
            leaf { dict set leaves [lindex $words 1] [lrange $words 2 end] }
            cell { lappend cells [lrange $words 1 end] }
        }
    }
    close $file
    return [list $registers $leaves $cells]
}
lassign [eco_read_cones $::env(ECO_CONES)] new_registers new_leaves new_cells
lassign [eco_read_cones $::env(ECO_CONES_BEFORE)] old_registers
if {![llength $new_registers] || ![llength $new_cells]} { error "eco: no register or cell in $::env(ECO_CONES)" }

# Registers in the database by their names without the synthesis suffix
proc eco_base_name {name} { regsub {\$.*$} $name "" }
set registers_by_name [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    dict set registers_by_name [eco_base_name [$inst getName]] $inst
}

set kept [dict create]
set added_registers {}
foreach register $new_registers {
    lassign $register base name master d_net
    if {[dict exists $registers_by_name $base]} {
        dict set kept $base [dict get $registers_by_name $base]
    } else {
        lappend added_registers $register
    }
}
set removed_registers {}
foreach register $old_registers {
    set base [lindex $register 0]
    if {![dict exists $registers_by_name $base]} { error "eco: register $base of the frozen netlist is not in the database" }
    if {![dict exists $kept $base]} { lappend removed_registers [dict get $registers_by_name $base] }
}
puts "eco: [dict size $kept] registers kept, [llength $added_registers] added, [llength $removed_registers] removed"

# OLD CONES
# Combinational cells behind the changed registers' D pins that drive nothing else are removed
proc eco_is_boundary {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]
}
set changed_d_pins [dict create]
foreach inst [concat [dict values $kept] $removed_registers] {
    dict set changed_d_pins [[$inst findITerm D] getName] 1
}
set candidates [dict create]
set pending {}
foreach inst [concat [dict values $kept] $removed_registers] {
    lappend pending [[$inst findITerm D] getNet]
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net == "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[eco_is_boundary $inst] || [dict exists $candidates [$inst getName]]} continue
        dict set candidates [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend pending [$input getNet] }
        }
    }
}
set removed_registers_by_name [dict create]
foreach inst $removed_registers { dict set removed_registers_by_name [$inst getName] 1 }
for {set pruned 1} {$pruned} {} {
    set pruned 0
    dict for {name inst} $candidates {
        set shared 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] == "NULL"} continue
            if {[llength [$net getBTerms]]} { set shared 1 }
            foreach sink [$net getITerms] {
                if {$sink == $iterm} continue
                set sink_inst [[$sink getInst] getName]
                if {[dict exists $candidates $sink_inst] || [dict exists $changed_d_pins [$sink getName]]} continue
                if {[dict exists $removed_registers_by_name $sink_inst]} continue
                set shared 1
            }
        }
        if {$shared} {
            dict unset candidates $name
            set pruned 1
        }
    }
}
puts "eco: [dict size $candidates] cells of the old cones drive nothing else and are removed"

# SCAN CHAINS
# A removed register leaves its chain, an added one follows the nearest register of its bus
set chain_lines {}
set file [open $::env(ECO_CHAINS_BEFORE)]
foreach line [split [string trimright [read $file] "\n"] "\n"] { lappend chain_lines $line }
close $file

proc eco_chain_index {name} {
    global chain_lines
    set index [lsearch -glob $chain_lines "flop [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name] *"]
    if {$index < 0} { error "eco: register $name is in no scan chain" }
    return $index
}

# The scan input that follows a chain line: the next flop's SI, or the chain's scan-out buffer after its last flop
proc eco_chain_next_pin {index} {
    global chain_lines block
    set next [split [lindex $chain_lines [expr {$index + 1}]] " "]
    if {[lindex $next 0] == "flop"} {
        return [[$block findInst [lindex $next 1]] findITerm SI]
    }
    for {set line $index} {$line >= 0} {incr line -1} {
        set words [split [lindex $chain_lines $line] " "]
        if {[lindex $words 0] == "chain"} {
            return [[$block findInst "scan_out_buffer_[lindex $words 1]"] findITerm A]
        }
    }
    error "eco: chain line $index has no chain"
}

# EDITS
set nets_touched [dict create]
proc eco_touch {net} {
    global nets_touched
    if {$net != "NULL"} { dict set nets_touched [$net getName] 1 }
}

foreach inst $removed_registers {
    set name [$inst getName]
    set index [eco_chain_index $name]
    set si_net [[$inst findITerm SI] getNet]
    set next_pin [eco_chain_next_pin $index]
    eco_touch [$next_pin getNet]
    $next_pin disconnect
    $next_pin connect $si_net
    set chain_lines [lreplace $chain_lines $index $index]
    eco_touch $si_net
    odb::dbInst_destroy $inst
}

dict for {name inst} $candidates {
    foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
    odb::dbInst_destroy $inst
}
foreach inst [dict values $kept] {
    set d [$inst findITerm D]
    eco_touch [$d getNet]
    $d disconnect
}

# New registers take the clock and scan enable of the nearest kept register of their bus, and go just ahead of it in
# its chain, so that only the unit's own scan inputs change
set new_insts {}
foreach register $added_registers {
    lassign $register base name master d_net
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} { error "eco: no scan twin for $master" }
    regexp {^(.*)\\\[([0-9]+)\\\]$} $base -> bus bit
    set sibling ""
    for {set distance 1} {$distance < 64 && $sibling == ""} {incr distance} {
        foreach other [list [expr {$bit - $distance}] [expr {$bit + $distance}]] {
            if {[dict exists $kept "$bus\\\[$other\\\]"]} {
                set sibling [dict get $kept "$bus\\\[$other\\\]"]
                break
            }
        }
    }
    if {$sibling == ""} { error "eco: no kept register beside $base" }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}] $name]
    lappend new_insts $inst
    dict set kept $base $inst
    [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    [$inst findITerm QN] connect $qn_net
    set index [eco_chain_index [$sibling getName]]
    set sibling_si [$sibling findITerm SI]
    set scan_net [$sibling_si getNet]
    eco_touch $scan_net
    $sibling_si disconnect
    $sibling_si connect $qn_net
    [$inst findITerm SI] connect $scan_net
    lassign [$sibling getLocation] x y
    set chain_lines [linsert $chain_lines $index [format "flop %s rise %.3f %.3f" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    $inst setLocation $x $y
}

# Nets of the new cones: leaves map to the database, the rest are new
set net_map [dict create]
dict for {net leaf} $new_leaves {
    lassign $leaf kind name pin
    switch -- $kind {
        pin {
            set base [eco_base_name $name]
            if {[dict exists $kept $base]} {
                set inst [dict get $kept $base]
            } elseif {[dict exists $registers_by_name $base]} {
                set inst [dict get $registers_by_name $base]
            } else {
                set inst [$block findInst $name]
            }
            if {$inst == "NULL" || $inst == ""} { error "eco: leaf $name is not in the database" }
            set iterm [$inst findITerm $pin]
            set target [$iterm getNet]
            if {$target == "NULL"} {
                set target [odb::dbNet_create $block "[$inst getName]_$pin"]
                $iterm connect $target
            }
        }
        port { set target [[$block findBTerm $name] getNet] }
        net { set target [$block findNet $name] }
    }
    if {$target == "NULL"} { error "eco: leaf net $net ($kind $name $pin) is not in the database" }
    dict set net_map $net $target
    eco_touch $target
}
proc eco_net {name} {
    global net_map block
    if {![dict exists $net_map $name]} {
        dict set net_map $name [odb::dbNet_create $block "$::env(ECO_PREFIX)$name"]
    }
    return [dict get $net_map $name]
}
foreach cell $new_cells {
    set name [lindex $cell 0]
    set master [$db findMaster [lindex $cell 1]]
    if {$master == "NULL"} { error "eco: no master [lindex $cell 1]" }
    set inst [odb::dbInst_create $block $master "$::env(ECO_PREFIX)$name"]
    lappend new_insts $inst
    foreach {pin net} [lrange $cell 2 end] {
        [$inst findITerm $pin] connect [eco_net $net]
    }
}
foreach register $new_registers {
    lassign $register base name master d_net
    [[dict get $kept $base] findITerm D] connect [eco_net $d_net]
}

# Nets left without a pin go
set emptied 0
foreach name [dict keys $nets_touched] {
    set net [$block findNet $name]
    if {$net != "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset nets_touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "eco: [llength $new_insts] cells added, $emptied nets emptied"
eco_step "netlist edits"

# SCAN CHAIN FILE
set chain_out [open $results/scan_chains.txt w]
set length 0
set chain_header ""
set chain_body {}
foreach line $chain_lines {
    if {[string match "chain *" $line]} {
        set chain_header $line
        set chain_body {}
        set length 0
    } elseif {[string match "flop *" $line]} {
        lappend chain_body $line
        incr length
    } elseif {$line == "end"} {
        regsub { length [0-9]+ parity [0-9]+} $chain_header " length $length parity [expr {$length % 2}]" chain_header
        puts $chain_out $chain_header
        foreach body $chain_body { puts $chain_out $body }
        puts $chain_out end
    }
}
close $chain_out

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the cells that it connects to, placed ones fixed, repeated so that the cones
# spread between their registers; the legalizer then places them with every other cell locked
set is_new [dict create]
foreach inst $new_insts { dict set is_new [$inst getName] 1 }
set links [dict create]
set fixed [dict create]
foreach inst $new_insts {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            set other_name [$other_inst getName]
            if {$other_name == $name} continue
            if {[dict exists $is_new $other_name]} {
                lappend others $other_name
            } elseif {[$other_inst isPlaced]} {
                lassign [$other_inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    dict set fixed $name [list $sum_x $sum_y $count]
    dict set links $name $others
}
set total_x 0.0
set total_y 0.0
set total 0
dict for {name anchor} $fixed {
    lassign $anchor sum_x sum_y count
    set total_x [expr {$total_x + $sum_x}]
    set total_y [expr {$total_y + $sum_y}]
    incr total $count
}
if {!$total} { error "eco: no new cell connects to a placed cell" }
set positions [dict create]
dict for {name anchor} $fixed {
    lassign $anchor sum_x sum_y count
    dict set positions $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : \
        [list [expr {$total_x / $total}] [expr {$total_y / $total}]]}]
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    dict for {name others} $links {
        lassign [dict get $fixed $name] sum_x sum_y count
        foreach other $others {
            lassign [dict get $positions $other] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        dict set next $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [dict get $positions $name]}]
    }
    set positions $next
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst getPlacementStatus] != "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
foreach inst $new_insts {
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# The cones of a trial run, legalized straight from their start points, packed 8,600 cells round their registers, and
# the incremental global routing was still in maze routing after 30 minutes. Global placement from those points, with
# every other cell fixed and the flow's density rule, spreads them into the free sites first.
# The density follows the flow's rule (lower bound plus PLACE_DENSITY_LB_ADDON of the rest) on the whole design, since
# global placement takes the bound from the movable cells alone once the others are fixed
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set lower_bound [expr {$cell_area / ($core_area - $macro_area)}]
set density [expr {$lower_bound + (1.0 - $lower_bound) * $::env(PLACE_DENSITY_LB_ADDON) + 0.01}]
global_placement -density $density -pad_left 0 -pad_right 0 -routability_driven -skip_initial_place
eco_step [format "global placement of the new cells at density %.3f" $density]
set padding 0
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} { set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) }
set_placement_padding -global -left $padding -right $padding
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
eco_step "placement of the new cells"
set displacement 0.0
set farthest 0.0
foreach inst $new_insts {
    lassign [dict get $positions [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    set displacement [expr {$displacement + $distance}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "eco: new cells legalized %.2f um from their start on average, %.2f um at most" \
    [expr {$displacement / [llength $new_insts]}] $farthest]
orfs_write_db $results/${eco_name}_edited.odb
eco_step "database after the edits"

# SLEW, CAPACITANCE, SETUP AND HOLD
# The unchanged nets keep their extraction and the new ones have no wires yet, so these repairs see only the new pins'
# load (the scan enable nets of the new registers, for one). Two ways of seeing the new wires failed in trials:
# estimating from placement replaces the extraction of every net, the clock nets too (a register of the unit saw its
# clock 104 ps later), and the resizer could not build an unchanged net's tree from its global route (RSZ-0074). The
# new cones are therefore repaired on their own extraction in the next round.
file delete $reports/${eco_name}_judged.rpt
eco_figures "after placement, new nets without wires" $reports/${eco_name}_judged.rpt
set placed [eco_snapshot]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
repair_design_helper
eco_step "repair_design"
repair_timing_helper -setup
eco_step "repair_timing -setup"
repair_timing_helper -hold
eco_step "repair_timing -hold"

# LEGALIZATION OF THE REPAIRS
# Every cell that kept its master since placement stays where it is
set locked {}
lassign $placed masters_placed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] != "PLACED" || ![dict exists $masters_placed $name]} continue
    if {[dict get $masters_placed $name] != [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
eco_step "legalization of the repairs"

# CHANGED CELLS AND NETS
lassign [eco_changes $before] added resized moved removed rerouted
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets to reroute" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted]]
set changes [open $results/${eco_name}_changes.txt w]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed rerouted $rerouted] {
    foreach name $names { puts $changes "$kind $name" }
}
close $changes
set summary [open $reports/${eco_name}_changes.rpt w]
puts $summary [format "cells added     %6d" [llength $added]]
puts $summary [format "cells resized   %6d" [llength $resized]]
puts $summary [format "cells moved     %6d" [llength $moved]]
puts $summary [format "cells removed   %6d" [llength $removed]]
puts $summary [format "nets rerouted   %6d" [llength $rerouted]]
close $summary

# INCREMENTAL GLOBAL ROUTING
eco_global_route $rerouted $reports/${eco_name}_congestion.rpt
eco_step "incremental global routing"
set unguided 0
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net != "NULL" && [llength [$net getGuides]] == 0} { incr unguided }
}
if {$unguided} { error "eco: $unguided of [llength $rerouted] changed nets have no global route" }
orfs_write_db $results/${eco_name}_placed.odb
eco_step "database before detailed routing written"

# TIMING AT GLOBAL ROUTING
# Every net estimated from its global route, for the decision to route; the database is already written
estimate_parasitics -global_routing
eco_figures "after global routing, all nets from global routes" $reports/${eco_name}_judged.rpt
report_checks -path_delay max -group_path_count 3 -through [get_cells "$::env(ECO_PREFIX)*"] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
eco_step "timing at global routing"
