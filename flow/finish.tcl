# Fill, final database, netlist and parasitics

source flow/platform.tcl
read_db $build_dir/eco.odb
set_thread_count $threads
set block [ord::get_db_block]

# Fill every row gap
# Only the plain fillers go in after routing. Decap cells carry M1 that can break
# spacing to the wires already there. The filler placer matches each gap to the
# threshold flavour of its neighbours, so every flavour is offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# Report the fill and check for banned cells
set fill {}
set used_banned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    dict incr fill $master
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master]} {
      dict incr used_banned $master
      break
    }
  }
}
dict for {master count} $fill {
  puts "finish: fill $master $count"
}
dict for {master count} $used_banned {
  puts "finish: banned cell $master $count"
}

# Write the database, DEF and netlist before extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# Extract parasitics
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Count cells, area and the SLVT share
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
puts [format "finish: %d cells, cell area %.0f um2, SLVT %d (%.1f%%)" \
  $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
