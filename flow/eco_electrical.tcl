# ELECTRICAL REPAIRS ON A ROUTED DATABASE
# Two repairs on the routed and extracted database, for what sign-off's electrical and clocks items found on the ECO's
# sixth round's database in run r16 and on release 1.3's database in run r17; every other cell and net stays as it is.
#
# Port buffers. The functional edit (flow/eco_function.tcl) joins a new cone to the routed design's net of the name
# that the patched netlist reads, which for an input port is the port's own net, ahead of the buffer that the flow put
# between the port and the logic: the new cell then loads the port directly, against the block's rule that every port
# meets a buffer first. On every input port whose net has loads named ECO_PREFIX beside one buffer that is not, those
# loads move to the buffer's output net, which carries the same signal. A port net with such loads and no buffer, or
# more than one, stops the stage.
#
# Clock slew. Detailed routing of the rounds also rerouted unchanged neighbours, among them a leaf net of the clock
# tree whose far registers then read 61.4 ps of clock slew at TT in sign-off, against a limit of 60 (57.7 ps on the
# release 1.1 database), and 66.6 ps on run r17's. On run r17's database that leaf net, clknet_leaf_436_core_clk_regs,
# drives twelve registers within 4 um of its buffer and three 24 um away, and its route to those three climbs 26 um
# north and comes back on M3 and M4: 3.0 kOhm from the buffer to them, against 0.2 to 0.4 kOhm to the near twelve,
# so the near pins read 19 to 22 ps at TT and the far three 62.5 to 62.9 ps. Routing the net again at double spacing
# (run r17) took 3.7 ps off, and double width as well (run r16) left three Rect Only violations of the wide wire on
# M5, double widths not being among the widths that the layers' width tables allow. So the cause is the far pins'
# distance and route, not the wire's rule, and the repair below gives the pins over the limit a buffer of their own.
# Clock-gate inputs are not counted: the block's worst, on a macro's clock gate, is the same before and after the ECO.
#
# Without ECO_PREFIX only the clock repair is made. The stage stops before detailed routing like flow/eco.tcl with
# ECO_STOP=route, and that script's ECO_START=route half routes it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl

# The thread count is pinned by flow/flow.mk, so that the ECO repeats exactly
set_thread_count $::env(NUM_CORES)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set eco_name $::env(ECO_NAME)
set eco_input $::env(ECO_INPUT)
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : ""}]
set clock_slew_most $::env(ECO_CLOCK_SLEW_SS)

eco_load $eco_input.odb $eco_input.spef $eco_input.spef
set block [ord::get_db_block]
file delete $reports/${eco_name}_before.rpt
eco_figures "before electrical repairs, func with shift budgets" $reports/${eco_name}_before.rpt

remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_ROOT)/flow/pre_grt.tcl
global_route -start_incremental
eco_step "fillers out, incremental global routing opened"

# LOADS MOVED
set rerouted [dict create]
set moved_pins {}
foreach bterm [$block getBTerms] {
    if {$prefix eq ""} break
    if {[$bterm getIoType] != "INPUT"} continue
    set net [$bterm getNet]
    if {$net == "NULL" || [$net isSpecial]} continue
    set new_loads {}
    set old_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string first $prefix [$inst getName]] == 0} {
            lappend new_loads $iterm
        } else {
            lappend old_loads $inst
        }
    }
    if {![llength $new_loads]} continue
    set buffers {}
    foreach inst $old_loads {
        if {[get_property [sta::find_instance [$inst getName]] is_buffer]} { lappend buffers $inst }
    }
    if {[llength $buffers] != 1} {
        error "eco_electrical: port [$bterm getName] has [llength $new_loads] new loads and [llength $buffers] buffers"
    }
    set buffer [lindex $buffers 0]
    set output ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output == "" || $output == "NULL"} {
        error "eco_electrical: buffer [$buffer getName] of port [$bterm getName] drives no net"
    }
    foreach iterm $new_loads {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
        $iterm connect $output
        lappend moved_pins $pin
        puts "eco_electrical: $pin from [$net getName] to [$output getName], behind [$buffer getName]"
    }
    dict set rerouted [$net getName] 1
    dict set rerouted [$output getName] 1
}
if {![llength $moved_pins]} { puts "eco_electrical: no new cell loads an input port" }
eco_step "loads moved behind the port buffers"

# CLOCK NETS OVER THE SLEW
# Each clock net with register clock pins over ECO_CLOCK_SLEW_SS at SS is split: a second buffer of the driver's cell,
# placed at the centroid of the pins over the limit and fed from the driver's own input net, takes those pins over on
# a net of its own, so that they sit one buffer level down from the tree's root as before. The old net keeps its other
# pins, and the feeding net, the old net and the new one are routed again. Only the new buffer is legalized; every
# other cell is locked.
set far_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $clock_slew_most} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net == "NULL"} { error "eco_electrical: [$inst getName]/CLK has no net" }
    puts [format "eco_electrical: %s/CLK clock slew %.1f ps at SS, over %s, on %s" [$inst getName] $slew \
        $clock_slew_most [$net getName]]
    dict lappend far_pins [$net getName] $iterm
}
set split_buffers {}
dict for {name iterms} $far_pins {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend driver [$iterm getInst] }
    }
    if {[llength $driver] != 1} { error "eco_electrical: clock net $name has [llength $driver] drivers" }
    set driver [lindex $driver 0]
    if {![get_property [sta::find_instance [$driver getName]] is_buffer]} {
        error "eco_electrical: clock net $name is driven by [$driver getName], which is not a buffer"
    }
    set feed ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
    }
    if {$feed == "" || $feed == "NULL"} { error "eco_electrical: buffer [$driver getName] has no input net" }
    if {[llength $iterms] == [llength [$net getITerms]] - 1} {
        error "eco_electrical: every register pin of $name is over the slew; a split would only move the net"
    }
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set master [$driver getMaster]
    set buffer [odb::dbInst_create $block $master [$driver getName]_far]
    $buffer setOrient R0
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block ${name}_far]
    $far_net setSigType CLOCK
    foreach mterm [$master getMTerms] {
        set sig [$mterm getSigType]
        if {$sig == "POWER" || $sig == "GROUND"} continue
        if {[$mterm getIoType] == "INPUT"} { [$buffer findITerm [$mterm getName]] connect $feed }
        if {[$mterm getIoType] == "OUTPUT"} { [$buffer findITerm [$mterm getName]] connect $far_net }
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $far_net
    }
    lappend split_buffers $buffer
    dict set rerouted [$feed getName] 1
    dict set rerouted $name 1
    dict set rerouted [$far_net getName] 1
    puts [format "eco_electrical: %d register pins of %s moved to %s, driven by %s (%s) at (%.2f, %.2f) from %s" \
        [llength $iterms] $name [$far_net getName] [$buffer getName] [$master getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$feed getName]]
}
if {[llength $split_buffers]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $split_buffers $inst] >= 0} continue
        if {[$inst getPlacementStatus] != "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set padding 0
    if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} { set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) }
    set_placement_padding -global -left $padding -right $padding
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    foreach buffer $split_buffers {
        lassign [$buffer getLocation] bx by
        puts [format "eco_electrical: %s legalized at (%.2f, %.2f)" [$buffer getName] [expr {$bx / 1000.0}] [expr {$by / 1000.0}]]
    }
    global_connect
}
eco_step "clock nets over the slew"
# Nothing to repair: the round leaves the database as it is, and the stamp below tells make so
if {![dict size $rerouted]} {
    set none [open $results/${eco_name}_none.txt w]
    puts $none "no register clock pin over $::env(ECO_CLOCK_SLEW_SS) ps at SS and no load moved behind a port buffer"
    close $none
    puts "eco_electrical: nothing to repair, the round is not needed"
    exit
}
set rerouted [lsort [dict keys $rerouted]]
file delete $reports/${eco_name}_judged.rpt
eco_figures "after electrical repairs, changed nets without wires" $reports/${eco_name}_judged.rpt

# CHANGES
puts [format "eco: %d cells added, 0 resized, 0 moved, 0 removed, %d pins moved, %d clock nets split, %d nets to reroute" \
    [llength $split_buffers] [llength $moved_pins] [dict size $far_pins] [llength $rerouted]]
set changes [open $results/${eco_name}_changes.txt w]
foreach buffer $split_buffers { puts $changes "added [$buffer getName]" }
foreach name $rerouted { puts $changes "rerouted $name" }
close $changes
set summary [open $reports/${eco_name}_changes.rpt w]
puts $summary [format "cells added     %6d" [llength $split_buffers]]
puts $summary [format "cells resized   %6d" 0]
puts $summary [format "cells moved     %6d" 0]
puts $summary [format "cells removed   %6d" 0]
puts $summary [format "pins moved      %6d" [llength $moved_pins]]
puts $summary [format "clock nets split %5d" [dict size $far_pins]]
puts $summary [format "nets rerouted   %6d" [llength $rerouted]]
close $summary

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
if {$unguided} { error "eco_electrical: $unguided of [llength $rerouted] changed nets have no global route" }
orfs_write_db $results/${eco_name}_placed.odb
eco_step "database before detailed routing written"
