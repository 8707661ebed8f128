# BEFORE THE CLOCK TREE
# Clock wires are routed on M5 and above, whose resistance is far below the platform's estimate for clock nets, so
# the tree builder sizes the tree with M5's RC
set_wire_rc -clock -layer M5

# Each macro is clocked through a clock gate of its own, whose output drives only the macro. The skew schedule clocks
# the macros early, and the tree builder ignores latency on pins, so the clock pins of these gates leave the tree here
# and post_cts.tcl hangs each on the tree node that gives its scheduled arrival.
set ::lrx_macro_gates {}
set ::lrx_macro_gate_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [$inst findITerm GCLK]
    set macro_loads 0
    set other_loads 0
    foreach load [[$gclk getNet] getITerms] {
        if {$load == $gclk} continue
        if {[[[$load getInst] getMaster] isBlock]} { incr macro_loads } else { incr other_loads }
    }
    if {$macro_loads == 0 || $other_loads != 0} continue
    set clk [$inst findITerm CLK]
    lappend ::lrx_macro_gates [$inst getName]
    lappend ::lrx_macro_gate_nets [[$clk getNet] getName]
    $clk disconnect
}
puts "pre_cts: [llength $::lrx_macro_gates] macro clock gates taken off the tree"
if {[llength $::lrx_macro_gates] != 12} {
    error "pre_cts: expected the 12 macro clock gates, found [llength $::lrx_macro_gates]"
}
