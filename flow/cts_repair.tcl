# Timing repair after the clock tree

source flow/platform.tcl

# Read the slow and fast corners
define_corners SS FF
suppress_message STA 1212
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/scan_ordered.odb
set_thread_count $threads
set_wire_parasitics
set_flow_dont_use

# Read the constraints again with the tree in place
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_ram_hold_margin
estimate_parasitics -placement
report_stage_slack "repaired: before repair" {SS FF}

# Repair slew and capacitance, then setup at SS
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
report_worst_slack -max -digits 1
report_tns

# Repair hold at both corners
# The small hold cells are banned, so hold takes the approved buffers. The 10 ps
# margin covers the change to global-route wires (doc/plan.rst, Hold margins).
repair_timing -hold -hold_margin 10
report_worst_slack -min -digits 1

# Connect supplies and legalize
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/cts_repaired.odb

# Report both corners
estimate_parasitics -placement
report_stage_slack "repaired: after repair" {SS FF}
report_tns
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1 > $report_dir/cts_repaired_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $report_dir/cts_repaired_hold.rpt

# Count cells, area and the SLVT share
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "repaired: %d cells, cell area %.0f um2, SLVT %d (%.1f%%)" \
  $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
