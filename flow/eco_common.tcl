# DATABASE, PARASITICS AND CONSTRAINTS
# Each corner reads its own SPEF, since one SPEF read for all corners left fast-corner hold off sign-off's.
# The functional SDC is read after the parasitics, so that its port budgets count from the extracted clock arrivals,
# and the shift mode's minimum delays are added to it. CHECK_SDC replaces both, to time the shift mode alone.
proc eco_load {odb {spef_slow ""} {spef_fast ""}} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $odb
    eco_step "libraries and database"
    if {$spef_slow == ""} return
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
    eco_step "parasitics"
    set ::clock_tree_built 1
    if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) != ""} {
        source $::env(CHECK_SDC)
    } else {
        source $::env(LRX_SDC_FILE)
        source $::env(PROJECT_ROOT)/flow/shift_hold.tcl
    }
    if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
    eco_step "constraints"
}

# STEP TIME AND MEMORY
set ::eco_clock [clock milliseconds]
proc eco_step {label} {
    set now [clock milliseconds]
    set status [open /proc/self/status]
    set text [read $status]
    close $status
    regexp {VmRSS:\s+(\d+)} $text -> resident
    regexp {VmHWM:\s+(\d+)} $text -> peak
    puts [format "eco step: %-52s %6.1f min %6.1f GB now %6.1f GB peak" $label \
        [expr {($now - $::eco_clock) / 60000.0}] [expr {$resident / 1048576.0}] [expr {$peak / 1048576.0}]]
    set ::eco_clock $now
}

# FIGURES PER CORNER
# Setup WNS and TNS, hold WNS over every endpoint and over the sample ports alone (the shift budgets bind there),
# and the pins over their slew limit with the worst of them. With a report file, each corner's line goes there too.
proc eco_figures {label {report ""}} {
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set port_hold ""
        foreach path [find_timing_paths -path_delay min -scenes $corner -from [get_ports {adc_a_data[*] adc_b_data[*]}] \
            -sort_by_slack -group_path_count 1] {
            set slack [get_property $path slack]
            if {$port_hold == "" || $slack < $port_hold} { set port_hold $slack }
        }
        if {$port_hold != ""} { set port_hold [format %.1f $port_hold] }
        set text ""
        tee -quiet -variable text [list report_check_types -max_slew -violators -scenes $corner]
        set slews 0
        set worst_slew ""
        foreach line [split $text "\n"] {
            if {![regexp {^\s*\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> limit slew slack]} continue
            incr slews
            if {$slews <= 10} { puts "eco slew at $corner: $line" }
            if {$worst_slew == "" || $slew > $worst_slew} { set worst_slew $slew }
        }
        set line [format "%-40s %-5s setup %8.1f ps  TNS %8.3f ns  hold %7.1f ps  sample-port hold %7s ps  slew over limit %5d  worst %s" \
            $label $corner $setup [expr {$tns / 1000.0}] $hold $port_hold $slews $worst_slew]
        puts "eco figures: $line"
        lappend lines $line
    }
    if {$report != ""} {
        set file [open $report a]
        foreach line $lines { puts $file $line }
        close $file
    }
}

# NETS BEHIND DRT-1231
# The router names the pin without access point; every net of that pin's instance is taken
proc eco_access_nets {text} {
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $text "\n"] {
        if {![string match *DRT-1231* $line]} continue
        foreach word [regexp -all -inline {[^\s(),:]+} $line] {
            set word [string trimright $word .]
            set inst [$block findInst $word]
            if {$inst == "NULL" && [regexp {^(.+)/[^/]+$} $word -> inst_name]} { set inst [$block findInst $inst_name] }
            if {$inst == "NULL"} {
                set net [$block findNet $word]
                if {$net != "NULL" && ![$net isSpecial]} { lappend nets $word }
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net != "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
            }
        }
    }
    return [lsort -unique $nets]
}

# NETS IN ROUTING VIOLATIONS
# Every signal net that a marker of the router's DRC report names
proc eco_violation_nets {report} {
    set block [ord::get_db_block]
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    set unknown {}
    foreach {- name} [regexp -all -inline -line {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net == "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
        if {$net == "NULL"} {
            lappend unknown $name
        } elseif {![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    if {[llength $unknown]} { error "eco: nets of the DRC report not in the database: [lsort -unique $unknown]" }
    return [lsort -unique $nets]
}

proc eco_violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}
