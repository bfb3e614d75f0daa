# Scan-enable timing on the flow's constraints
#
# Sign-off holds scan_en constant in both modes, so only the flow's constraints
# time it: 2.5 ns of input budget on the 10 ns shift clock, to every scan flop's
# and clock gate's SE pin and to the divider's gate. This report reads one
# corner (SCAN_CORNER) of the final database with the parasitics that SCAN_SPEF
# names and prints the worst setup and hold slack from scan_en. It is a report
# for the run records, not a sign-off check.

source flow/platform.tcl
set corner [expr {[info exists ::env(SCAN_CORNER)] ? $::env(SCAN_CORNER) : "SS"}]
set database [expr {[info exists ::env(SCAN_ENABLE_DATABASE)] ? $::env(SCAN_ENABLE_DATABASE) : "$build_dir/final.odb"}]
if {![info exists ::env(SCAN_SPEF)]} {
  error "scan enable: SCAN_SPEF must name the parasitics of corner $corner"
}
set spef $::env(SCAN_SPEF)
foreach path [list $database $spef] {
  if {![file exists $path]} {
    error "scan enable: $path does not exist"
  }
}

# Load the corner
read_libs $corner
read_db $database
set ::clock_tree_built 1
read_constraints constraints/mds_flow.sdc
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_propagated_clock [all_clocks]
puts "scan enable: $corner, $database, parasitics $spef, constraints constraints/mds_flow.sdc"

# Worst setup and hold from the port, over every endpoint it reaches
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "scan enable: no $kind path from scan_en"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set pin [get_full_name [get_property $path endpoint]]
  puts [format "scan enable: %s %s worst %+.1f ps at %s over %d endpoints" $corner $kind $slack $pin [llength $paths]]
}

# The clock gates' test enables, which are gating checks
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -to $gate_pins -path_delay $delay \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "scan enable: no $kind path from scan_en to a clock gate"
  }
  set path [lindex $paths 0]
  puts [format "scan enable: %s %s worst %+.1f ps at clock gate %s, %d of %d gates timed" $corner $kind \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] [llength $paths] [llength $gate_pins]]
}

# The worst setup path in full
report_checks -from [get_ports scan_en] -path_delay max -fields {fanout cap slew} -digits 1
