# Scan shift mode constraints

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAM has a typical view only, so it gets twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test mode
# Hold the scan enable high, so every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Every data port, a quarter of the shift period each way
set data_inputs [get_ports -filter "direction == input && name != clk && name != rst_n" *]
set_input_delay -max 2500 {*}$scan $data_inputs
set_input_delay -min 0 {*}$scan $data_inputs
set_output_delay -max 2500 {*}$scan [all_outputs]
set_output_delay -min 0 {*}$scan [all_outputs]

# Reset
# rst_n is asynchronous and enters a two-flop synchronizer. It gets a clocked arrival
# of 0 so that the bound below is checked, the bound keeps its wire to the first stage
# within one core period, and hold does not apply.
set_input_delay 0 -clock scan_clk [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
