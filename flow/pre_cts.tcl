# BEFORE THE CLOCK TREE
# Clock wires are routed on M5 and above (flow/pre_grt.tcl), whose resistance is far below the platform's estimate for
# clock nets, so the tree builder sizes the tree with M5's RC
set_wire_rc -clock -layer M5

# Each macro is clocked through a clock gate of its own, whose output drives only the macro. The skew schedule clocks
# the macros early, and the tree builder ignores latency on pins, so the clock pins of these gates leave the tree here
# and post_cts.tcl hangs each on the tree node that gives its scheduled arrival.
source $::env(PROJECT_ROOT)/flow/hang_macro_clocks.tcl
set gates [lrx_macro_gates]
if {[llength $gates] != 12} {
    error "pre_cts: expected the 12 macro clock gates, found [llength $gates]"
}
# The wrapper's ICGx1 takes 200 to 400 ps at SS to drive the macros' 25 fF clock pins, so the macro gates are sized up
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
foreach gate $gates {
    set inst [[ord::get_db_block] findInst $gate]
    $inst swapMaster $gate_master
    [$inst findITerm CLK] disconnect
}
puts "pre_cts: [llength $gates] macro clock gates taken off the tree"
