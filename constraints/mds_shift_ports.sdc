# Shift-mode port budgets

# In shift mode every data port is timed on the shift clock with no hold budget,
# while the functional constraints time the ports in functional mode only. The
# repair stages read these budgets from the clock tree on, so that the shift
# mode's port hold paths are repaired as early as the functional ones.
set scan [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input && name != clk && name != rst_n && name != scan_en" *]
set_input_delay -max 2500 {*}$scan -add_delay $data_inputs
set_input_delay -min 0 {*}$scan -add_delay $data_inputs
set_output_delay -max 2500 {*}$scan -add_delay [all_outputs]
set_output_delay -min 0 {*}$scan -add_delay [all_outputs]
