# Global routing

source flow/platform.tcl

# Read the slow and fast corners
define_corners SS FF
suppress_message STA 1212
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/cts_repaired.odb
set_thread_count $threads
set_wire_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_ram_hold_margin

# Keep signals on M2 to M7 and clocks on M5 to M7
# M8 and M9 carry only the supply grid.
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock M5-$clock_max_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer 0.25

# Route
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair timing on global-route parasitics, twice
# Setup read -70 ps at SS and hold -10 ps at FF after the first routing, against
# +7 and +2 ps on placement estimates. One round left hold at -40 ps on the
# snapshot RAM, whose clock leaf was rerouted around the moved cells, so a second
# round repairs on the new routes. The 10 ps hold margin covers the change to
# extracted wires (doc/plan.rst, Hold margins).
# Each round first repairs slew and capacitance with 15% of margin. Long nets
# that met the 320 ps limit on placement wires came out up to 351 ps at FF once
# routed, since the fast corner's pins load a wire more than the slow corner's,
# and the repair after routing can only upsize their drivers.
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 10
  connect_supplies
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
  puts "global route: repair round $round done"
}

# Check antennas
# The ASAP7 technology LEF has no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas

write_db $build_dir/global_routed.odb

# Report timing on global-route parasitics
estimate_parasitics -global_routing
report_stage_slack "global route" {SS FF}
report_tns
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1 > $report_dir/global_route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $report_dir/global_route_hold.rpt
