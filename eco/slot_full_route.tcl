# Detailed route of the ECO's nets

source flow/platform.tcl
read_db $build_dir/eco_placed.odb
set_thread_count $threads
set block [ord::get_db_block]

# Route the nets without wires on the kept wires
# Every other net keeps its release 1.1 wires. There is no fallback to a full
# route: a route that ends with violations stops the stage.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco route: $unrouted nets to route"
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock M5-$clock_max_layer
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco route: $violations violations"
if {$violations != 0} {
  error "eco route: the route left $violations violations, see $report_dir/eco_drc.rpt"
}

# Write the routed database and its parasitics
write_db $build_dir/eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
puts "eco route: wrote eco.odb and eco.spef"
