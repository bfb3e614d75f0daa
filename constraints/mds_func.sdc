# Functional mode constraints

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Control clock
# The gate passes every other core pulse, so the control clock is high for 625 ps
# and rises every 2500 ps.
create_generated_clock -name ctrl_clk -source [get_ports clk] -master_clock core_clk \
  -edges {1 2 5} [get_pins u_clk_rst/u_icg/u_cell/GCLK]
set_clock_uncertainty -setup 80 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

# Paths between the two clocks take the control clock's margin both ways
set_clock_uncertainty -setup 80 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 80 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 8 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAM has a typical view only, so it gets twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test mode
# Hold the scan enable low, so the clock gates and scan flops take functional data.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctrl [at_mean_arrival ctrl_clk]

# Engines
set engine_ports {e0_* e1_* e2_* e3_*}
set_input_delay -max 440 {*}$core [get_ports -filter "direction == input" $engine_ports]
set_input_delay -min 0 {*}$core [get_ports -filter "direction == input" $engine_ports]
set_output_delay -max 440 {*}$core [get_ports -filter "direction == output" $engine_ports]
set_output_delay -min 0 {*}$core [get_ports -filter "direction == output" $engine_ports]

# Frame-context load stream
set_input_delay -max 680 {*}$core [get_ports -filter "direction == input" fctx_*]
set_input_delay -min 0 {*}$core [get_ports -filter "direction == input" fctx_*]
set_output_delay -max 680 {*}$core [get_ports -filter "direction == output" fctx_*]
set_output_delay -min 0 {*}$core [get_ports -filter "direction == output" fctx_*]

# Register interface
set_input_delay -max 1250 {*}$ctrl [get_ports -filter "direction == input" axi_*]
set_input_delay -min 0 {*}$ctrl [get_ports -filter "direction == input" axi_*]
set_output_delay -max 1250 {*}$ctrl [get_ports -filter "direction == output" axi_*]
set_output_delay -min 0 {*}$ctrl [get_ports -filter "direction == output" axi_*]

# Phase, scan enable and scan ports
set_input_delay -max 440 {*}$core [get_ports {scan_en scan_in[*]}]
set_input_delay -min 0 {*}$core [get_ports {scan_en scan_in[*]}]
set_output_delay -max 440 {*}$core [get_ports {ctrl_phase scan_out[*]}]
set_output_delay -min 0 {*}$core [get_ports {ctrl_phase scan_out[*]}]

# Reset
# rst_n is asynchronous and enters a two-flop synchronizer. It gets a clocked arrival
# of 0 so that the bound below is checked, the bound keeps its wire to the first stage
# within one core period, and hold does not apply.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
