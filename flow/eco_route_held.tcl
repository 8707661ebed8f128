# DETAILED ROUTING OF AN ECO ROUND WITH HELD NETS
# The router reads the whole routed design whatever the change: a plain detailed_route of the fine CFO precision
# ECO took 24 to 34 minutes and 42 GB for 6 to 9,442 changed nets (runs r13 and r14). Here the routed nets away from
# the change are held as special nets (scripts/eco_hold.py), so that the router routes only the changed nets and
# their neighbours, and scripts/eco_splice.py copies the new wires back into the round's database. The stage runs in
# three sessions, chosen by ECO_HELD_STEP:
#   access  pin access of every instance on the round's database, with only the supplies special, as the router
#           computes it in a plain run (it cannot run on the held database, where the held wires block pins, and
#           the router crashed there when it computed access itself); writes ${eco_name}_access.odb
#   route   detailed routing of the held database with the access points so computed; a pin without access point
#           (DRT-1231) frees the nets of its instance, held ones too, and the routing is repeated up to three times
#   finish  on the spliced database: routing violations, antennas, unrouted nets, fill and supplies; writes
#           6_1_fill.odb as the plain stage does
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
set_thread_count $::env(NUM_CORES)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set eco_name $::env(ECO_NAME)
set step $::env(ECO_HELD_STEP)

set route_args [list -output_drc $reports/${eco_name}_drc.rpt -output_maze $results/${eco_name}_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set access_args {}
foreach {flag value} $route_args {
    if {$flag in {-db_process_node -via_in_pin_bottom_layer -via_in_pin_top_layer}} { lappend access_args $flag $value }
}
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

proc read_rerouted {path} {
    set names {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^rerouted (.+)$} $line -> name]} { lappend names $name }
    }
    close $file
    return $names
}

if {$step == "access"} {
    eco_load $results/${eco_name}_placed.odb
    set block [ord::get_db_block]
    set rerouted [read_rerouted $results/${eco_name}_changes.txt]
    set unguided 0
    foreach name $rerouted {
        set net [$block findNet $name]
        if {$net == "NULL" || [llength [$net getGuides]] == 0} { incr unguided }
    }
    if {$unguided} { error "eco: $unguided of [llength $rerouted] changed nets have no global route" }
    eco_step "global routes checked"
    pin_access {*}$access_args
    eco_step "pin access"
    orfs_write_db $results/${eco_name}_access.odb
    eco_step "database with access points written"
} elseif {$step == "route"} {
    eco_load $results/${eco_name}_held.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    # Each held net with the global route that eco_hold.py took off it
    set held [dict create]
    set file [open $results/${eco_name}_held.txt]
    set name ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^net (.+)$} $line -> name]} {
            dict set held $name {}
        } elseif {[regexp {^guide (.+)$} $line -> guide]} {
            dict lappend held $name $guide
        }
    }
    close $file
    set freed [open $results/${eco_name}_freed.txt w]
    for {set attempt 1} {1} {incr attempt} {
        set route_log ""
        if {![catch {tee -variable route_log [list detailed_route {*}$route_args -no_pin_access]} message]} break
        # The instances named by DRT-1231; each of their nets is routed again without its wire
        set names {}
        foreach line [split "$message\n$route_log" "\n"] {
            if {![string match *DRT-1231* $line]} continue
            foreach word [regexp -all -inline {[^\s(),:]+} $line] {
                set word [string trimright $word .]
                if {![regexp {^(.+)/[^/]+$} $word -> inst_name]} continue
                set inst [$block findInst $inst_name]
                if {$inst == "NULL"} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    lappend names [$net getName]
                }
            }
        }
        set names [lsort -unique $names]
        if {$attempt > 3 || ![llength $names]} { error "eco: detailed_route failed: $message" }
        foreach name $names {
            set net [$block findNet $name]
            if {[dict exists $held $name]} {
                $net destroySWires
                $net clearSpecial
                foreach guide [dict get $held $name] {
                    lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
                    set made [odb::dbGuide_create $net [$tech findLayer $layer] \
                        [expr {$via_layer == "-" ? "NULL" : [$tech findLayer $via_layer]}] \
                        [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
                    $made setIsConnectedToTerm $to_term
                    $made setIsJumper $jumper
                }
                dict unset held $name
                puts $freed $name
            }
            if {[$net getWire] != "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "eco: DRT-1231 on [llength $names] nets, routing them again without their wires: $names"
        set summary [open $reports/${eco_name}_changes.rpt a]
        puts $summary [format "nets rerouted after DRT-1231, attempt %d  %6d" $attempt [llength $names]]
        close $summary
        eco_step "detailed_route attempt $attempt"
    }
    close $freed
    eco_step "detailed_route with held nets"
    orfs_write_db $results/${eco_name}_routed_held.odb
    eco_step "routed database with held nets written"
} elseif {$step == "finish"} {
    eco_load $results/${eco_name}_spliced.odb
    set block [ord::get_db_block]
    set drc [open $reports/${eco_name}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
    set summary [open $reports/${eco_name}_changes.rpt a]
    puts $summary [format "routing violations left %6d" $violations]
    close $summary
    puts "eco: $violations routing violations left"
    check_antennas -report_file $reports/${eco_name}_antennas.log
    if {![design_is_routed]} { error "eco: the design has unrouted nets" }
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    orfs_write_db $results/6_1_fill.odb
    eco_step "fill, supplies and database"
} else {
    error "eco: ECO_HELD_STEP must be access, route or finish, not $step"
}
