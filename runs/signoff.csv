name,figure,value
lrx_top,bench_escalation_cycles,248
lrx_top,bench_symbol_cycles,512
lrx_top,cell_area_um2,20706.6
lrx_top,core_area_um2,50582.6
lrx_top,die_area_um2,52572
lrx_top,excepted_endpoints,5150
lrx_top,exceptions,32
lrx_top,hold_slack_ns,0.005224
lrx_top,max_delays_ns,10.8928
lrx_top,period_ns,0.8928
lrx_top,power_mw,84.7304
lrx_top,setup_slack_ns,0.049458
lrx_top,synth_cells,158104
lrx_top,timed_endpoints,75132
lrx_top,wire_length_um,752820
