# Repair and detailed placement

source flow/platform.tcl
read_checkpoint $build_dir/stitched.odb SS
set_thread_count $threads
set_wire_parasitics
set_flow_dont_use

# Hand the hold-buffer strips back to the legalizer, which takes any blockage as full
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100 && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer the ports and repair slew, capacitance and fanout
# The clock port stays unbuffered for the tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Connect the supplies of the new buffers and legalize
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/placed.odb

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set report [open $report_dir/placed_timing.rpt w]
foreach clock {core_clk ctrl_clk scan_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  puts "placed: $clock worst setup slack $slack ps"
  puts $report "$clock worst setup slack $slack ps"
}
close $report
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock {core_clk ctrl_clk scan_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report_dir/placed_timing.rpt
}
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/placed_timing.rpt

# Count cells, area and the SLVT share
set cells 0
set slvt 0
set macros 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "placed: %d cells and %d macros, cell area %.0f um2, SLVT %d (%.1f%%)" \
  $cells $macros $area $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
