# BEFORE GLOBAL ROUTING
# The tree was sized and the macro clocks hung with M5's RC (flow/pre_cts.tcl). The platform's clock layers, set at the
# floorplan and kept in the database, start at M4, whose horizontal wires have the resistance of M5 but more
# capacitance; from M5 up, horizontal clock wires take M6, with 60% of M4's resistance. Signal layers stay as they were.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "pre_grt: clock nets on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Run r06's first detailed-routing pass ended with most of its 38,731 violations on M2 (12,579 end-of-line keep-outs
# and 3,394 shorts of them), where global routing had used 37.7% of the tracks, the most of any layer. M2 carries the
# pin access of the cells, so global routing takes half its tracks, where the floorplan gave every layer 0.25, and
# sends more of the horizontal wiring to M4 and M6.
set_global_routing_layer_adjustment M2 0.5
puts "pre_grt: M2 global-route adjustment 0.5"
