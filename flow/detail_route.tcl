# Detailed routing

source flow/platform.tcl
read_db $build_dir/global_routed.odb
set_thread_count $threads

# Route with the guides that global routing left in the database
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock M5-$clock_max_layer
detailed_route -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1

write_db $build_dir/routed.odb

# Count the DRC markers that the router leaves in the database
# getAllMarkers returns a C++ set that Tcl sees as one word, which read as one
# marker in every category, so the count comes from getMarkerCount.
set markers 0
foreach category [[ord::get_db_block] getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
puts "routed: [drt::detailed_route_num_drvs] router violations, $markers DRC markers in the database"
