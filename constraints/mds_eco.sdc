# Shift-mode port budgets for the repair after routing

# In shift mode every data port is timed on the shift clock with no hold budget,
# while the flow's constraints time the ports in functional mode only. Adding the
# shift budgets lets the repair after routing see those hold paths too.
set scan [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input && name != clk && name != rst_n && name != scan_en" *]
set_input_delay -max 2500 {*}$scan -add_delay $data_inputs
set_input_delay -min 0 {*}$scan -add_delay $data_inputs
set_output_delay -max 2500 {*}$scan -add_delay [all_outputs]
set_output_delay -min 0 {*}$scan -add_delay [all_outputs]
