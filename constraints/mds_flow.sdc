# Placement and repair constraints

source constraints/mds_func.sdc

# Test mode
# Free the scan enable again. Placement and repair then time the shift paths into
# the scan inputs and through the clock gates, which a held enable would hide.
unset_case_analysis [get_ports scan_en]

# Shift clock
# The shift clock shares the clk port with the functional clocks and never runs
# with them.
create_clock -name scan_clk -period 10000 -add [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group [get_clocks {core_clk ctrl_clk}] -group [get_clocks scan_clk]

# Scan enable
# scan_en holds still in functional operation and changes only between shift and
# capture, so its paths are timed on the shift clock with the shift budget alone.
set scan [at_mean_arrival scan_clk]
set_input_delay -max 2500 {*}$scan -add_delay [get_ports scan_en]
set_input_delay -min 0 {*}$scan -add_delay [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks {core_clk ctrl_clk}]

# Shift-mode port budgets
# They count from the shift clock's mean arrival, so they are read once the tree
# is built, by every repair stage from the tree on.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source constraints/mds_shift_ports.sdc
}
