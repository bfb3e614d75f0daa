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
# M7 joins the M6 straps to M8 at every crossing. A via stack from M5 straight to
# M8 leaves an M6 pad as tall as the M8 strap, over the deck's 640 nm cap on M6's
# vertical width (M6.W.2), and its M7 pad too narrow to enclose the V7 cuts
# (V7.M7.EN.1).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# Main grid on M8 and M9
# Both layers carry a pair of straps every 5.4 um (M8) and 6.48 um (M9). Half that
# density read 2.7% of static drop at the RAM columns against the 2% budget. M9's
# pitch also lets every 16 um bump cover straps of its own rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 6.48 -offset 1.0

# Vias between the layers
# The technology file spaces V6 cuts 34 nm apart and the deck wants 45 nm, so V6
# arrays take a 78 nm cut pitch; V8 arrays take 114 nm for the same reason.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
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
