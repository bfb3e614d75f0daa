# Power grid

source flow/platform.tcl
read_libs SS
read_db $build_dir/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and the lower straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Main grid on M8 and M9
# M9 runs north to south, like the RAM columns, and is twice as dense over them,
# where the RAMs draw most of the current. Its pitch in the unit bands stays below
# 14.4 um, so that every 16 um bump covers a strap of its own rail.
# M8 straps sit in the gaps between M6 pairs, one rail to a gap, so that the
# stacked vias from M5 pass M6 clear of its straps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.749

set core [$block getCoreArea]
set core_x [$core xMin]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -unique -index 0 -integer $columns]

# Walk the core west to east, a RAM column or a unit band at a time
set dense_pitch [expr {round(6.48 * $dbu)}]
set sparse_pitch [expr {round(12.96 * $dbu)}]
set x $core_x
set bands {}
foreach column $columns {
  lassign $column column_start column_end
  if {$column_start > $x} {
    lappend bands [list $x $column_start $sparse_pitch]
  }
  lappend bands [list [expr {max($x, $column_start)}] $column_end $dense_pitch]
  set x $column_end
}
if {$x < [$core xMax]} {
  lappend bands [list $x [$core xMax] $sparse_pitch]
}
foreach band $bands {
  lassign $band start end pitch
  if {$end - $start < round(4.0 * $dbu)} continue
  set count [expr {max(1, ($end - $start) / $pitch)}]
  set margin [expr {(($end - $start) - ($count - 1) * $pitch) / 2 - round(2.0 * $dbu)}]
  set offset [expr {double($start - $core_x + $margin) / $dbu}]
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch [expr {double($pitch) / $dbu}] \
    -offset $offset -number_of_straps $count
  puts [format "pdn: M9 band %.2f to %.2f um, %d pairs at %.2f um" \
    [expr {double($start) / $dbu}] [expr {double($end) / $dbu}] $count [expr {double($pitch) / $dbu}]]
}

# Vias between the layers
# M6 and M8 both run east to west, so M8 lands on the M5 straps. Via arrays above
# M5 need a wider cut pitch than pdngen's default to meet the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAM grid: M5 straps across the RAMs' M4 supply pins
define_pdn_grid -name ram -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen

# Check that every supply pin reaches the grid
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $report_dir/pdn_$net.rpt
}
puts "pdn: every supply pin is on VDD or VSS, and both grids are connected"

write_db $build_dir/pdn.odb
