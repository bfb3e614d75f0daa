# Global placement

source flow/platform.tcl
read_checkpoint $build_dir/pdn.odb SS
set_thread_count $threads
set_wire_parasitics
set_flow_dont_use

# Place for timing at the slow corner
# CI places for wirelength alone, which takes a minute instead of a quarter hour.
set timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
global_placement {*}[expr {$timing_driven ? "-timing_driven" : ""}] -density 0.6 -pad_left 1 -pad_right 1

# Connect the supplies of the repair buffers
connect_supplies

# Report
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build_dir/global.odb
