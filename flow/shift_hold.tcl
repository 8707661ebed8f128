# HOLD BUDGETS OF THE SHIFT MODE
# The flow repairs against the functional SDC, but the shift mode times the sample ports from their clock's mean
# arrival with no minimum delay, where the functional mode allows 400 ps after the edge at the pin. Run r07, repaired
# against the functional SDC alone, missed shift-mode hold on 11 adc_b_data paths by up to 13.7 ps at FF. The shift
# budgets are added here as further minimum delays, so that every hold check of both modes is repaired at once; the
# setup budgets are untouched. The flow writes them into its SDC from the clock tree stage on.
foreach {clock ports} {adc_a_clk adc_a_data[*] adc_b_clk adc_b_data[*]} {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports $ports]
}
puts "shift_hold: shift-mode minimum delays added on adc_a_data and adc_b_data"
