name,figure,value
lrx_top,bench_end_markers,0
lrx_top,bench_escalation_cycles,95
lrx_top,bench_symbol_cycles,512
lrx_top,cell_area_um2,21688.2
lrx_top,core_area_um2,51239.5
lrx_top,die_area_um2,52572
lrx_top,excepted_endpoints,5280
lrx_top,exceptions,32
lrx_top,hold_slack_ns,0.004507
lrx_top,max_delays_ns,10.8928
lrx_top,period_ns,0.8928
lrx_top,power_mw,87.0997
lrx_top,setup_slack_ns,0.01617
lrx_top,synth_cells,165709
lrx_top,timed_endpoints,78044
lrx_top,wire_length_um,799365
lrx_top-cfo,bench_escalation_cycles,248
lrx_top-cfo,bench_symbol_cycles,512
lrx_top-cfo,cell_area_um2,21342.5
lrx_top-cfo,core_area_um2,50582.6
lrx_top-cfo,die_area_um2,52572
lrx_top-cfo,excepted_endpoints,5152
lrx_top-cfo,exceptions,32
lrx_top-cfo,hold_slack_ns,0.005137
lrx_top-cfo,max_delays_ns,10.8928
lrx_top-cfo,period_ns,0.8928
lrx_top-cfo,power_mw,85.0661
lrx_top-cfo,setup_slack_ns,0.013149
lrx_top-cfo,synth_cells,160049
lrx_top-cfo,timed_endpoints,75585
lrx_top-cfo,wire_length_um,792687
