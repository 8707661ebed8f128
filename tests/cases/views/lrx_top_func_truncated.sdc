# CLOCKS
create_clock -name core_clk -period 892.8 [get_ports core_clk]
create_clock -name adc_a_clk -period 12500 [get_ports adc_a_clk]
create_clock -name adc_b_clk -period 12500 [get_ports adc_b_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM masters have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# DRIVERS AND LOADS
# The timing views leave the input drivers to the parent's own timing, which would otherwise count them twice
if {![info exists ::env(LRX_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {rf_* mac_*}]

# TEST CONTROLS
# Functional mode holds scan shift and test off. The flow sets SCAN_CONTROLS_FREE so that shift paths
# through the scan multiplexers are repaired too.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
    # Scan shift disabled in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Test mode off in functional mode
    set_case_analysis 0 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl

# SAMPLE PORTS
# Center-aligned DDR, valid 300 ps before to 400 ps after each edge, timed against the clock pin
set_input_delay -clock adc_a_clk -max 5950 [get_ports {adc_a_data[*]}]
set_input_delay -clock adc_a_clk -min 400 [get_ports {adc_a_data[*]}]
set_input_delay -clock adc_a_clk -clock_fall -add_delay -max 5950 [get_ports {adc_a_data[*]}]
set_input_delay -clock adc_a_clk -clock_fall -add_delay -min 400 [get_ports {adc_a_data[*]}]

set_input_delay -clock adc_b_clk -max 5950 [get_ports {adc_b_data[*]}]
set_input_delay -clock adc_b_clk -min 400 [get_ports {adc_b_data[*]}]
set_input_delay -clock adc_b_clk -clock_fall -add_delay -max 5950 [get_ports {adc_b_data[*]}]
set_input_delay -clock adc_b_clk -clock_fall -add_delay -min 400 [get_ports {adc_b_data[*]}]

# DEMAPPER STREAM
set core_mean [at_mean_arrival core_clk]
set_input_delay {*}$core_mean -max 400 [get_ports dm_ready]
set_input_delay {*}$core_mean -min 0 [get_ports dm_ready]
set_output_delay {*}$core_mean -max 400 [get_ports {dm_valid dm_data[*] dm_last}]
set_output_delay {*}$core_mean -min 0 [get_ports {dm_valid dm_data[*] dm_last}]

