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

# MAC REPORT AND WAKE HANDSHAKE
set_input_delay {*}$core_mean -max 450 [get_ports rf_wake_ack]
set_input_delay {*}$core_mean -min 0 [get_ports rf_wake_ack]
set_output_delay {*}$core_mean -max 450 [get_ports {rf_wake_req mac_*}]
set_output_delay {*}$core_mean -min 0 [get_ports {rf_wake_req mac_*}]

# REGISTER PORT
set reg_mean [at_mean_arrival reg_clk]
set_input_delay {*}$reg_mean -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_mean -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_mean -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_mean -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# Unused in functional mode, but timed so that no chain end is left unconstrained. Chains 5, 6 and 7 hold the
# registers of adc_a_clk, adc_b_clk and reg_clk, so their ports are timed against those clocks.
set core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}
set_input_delay {*}$core_mean -max 450 [get_ports [concat scan_en test_mode $core_chains]]
set_input_delay {*}$core_mean -min 0 [get_ports [concat scan_en test_mode $core_chains]]
set_output_delay {*}$core_mean -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_mean -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
foreach {clock chain} {adc_a_clk 5 adc_b_clk 6 reg_clk 7} {
    set chain_mean [at_mean_arrival $clock]
    set_input_delay {*}$chain_mean -max 450 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_mean -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_mean -max 450 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_mean -min 0 [get_ports "scan_out\[$chain\]"]
}

if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
    # Flow only: test_mode is static and each sign-off mode holds it by case analysis, so its paths are not repaired
    set_false_path -from [get_ports test_mode]
    # Flow only: scan_en is held at 0 in the functional mode and timed at the shift mode's 10 ns, so its setup at
    # the core period is not repaired; its hold through the scan multiplexers still is
    set_false_path -setup -from [get_ports scan_en]
}

# ASYNCHRONOUS RESETS
# Each reset enters its domains through reset synchronizers; the bound is the shortest period it meets
set_max_delay 892.8 -ignore_clock_latency -from [get_ports {core_rst_n adc_a_rst_n adc_b_rst_n reg_rst_n}]
# A reset assertion is asynchronous, so it has no hold requirement
set_false_path -hold -from [get_ports {core_rst_n adc_a_rst_n adc_b_rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# Gray write pointer and held FIFO words of chain A, bounded by the core period
set_max_delay 892.8 -ignore_clock_latency -from [get_clocks adc_a_clk] -to [get_clocks core_clk]
# Unrelated clocks, so no hold check on the chain A FIFO crossing
set_false_path -hold -from [get_clocks adc_a_clk] -to [get_clocks core_clk]
# Gray read pointer of chain A, bounded by the core period
set_max_delay 892.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_a_clk]
# Unrelated clocks, so no hold check on the chain A read pointer
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_a_clk]

# Gray write pointer and held FIFO words of chain B, bounded by the core period
set_max_delay 892.8 -ignore_clock_latency -from [get_clocks adc_b_clk] -to [get_clocks core_clk]
# Unrelated clocks, so no hold check on the chain B FIFO crossing
set_false_path -hold -from [get_clocks adc_b_clk] -to [get_clocks core_clk]
# Gray read pointer of chain B, bounded by the core period
set_max_delay 892.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_b_clk]
# Unrelated clocks, so no hold check on the chain B read pointer
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_b_clk]

# Register request with its held address and data, bounded by the core period
set_max_delay 892.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Unrelated clocks, so no hold check on the register request
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Register acknowledge with its held read data, bounded by the core period
set_max_delay 892.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Unrelated clocks, so no hold check on the register acknowledge
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
