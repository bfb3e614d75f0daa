# Hold at the RAM inputs, with the clock paths of the worst one
#
# Reads one corner (RAM_CORNER, FF by default) of the final database with the
# parasitics that RAM_SPEF names (sign-off's own extraction for that corner in a
# release record) and the functional constraints, as sign-off reads them. Prints
# the worst hold slack at the input pins of each RAM and the full path, both clock
# paths expanded, of the worst RAM input. This is a report for the run records,
# not a check: the 20 ps goal at FF is read from sign-off's own timing.

source flow/platform.tcl
set corner [expr {[info exists ::env(RAM_CORNER)] ? $::env(RAM_CORNER) : "FF"}]
set database [expr {[info exists ::env(RAM_DATABASE)] ? $::env(RAM_DATABASE) : "$build_dir/final.odb"}]
if {![info exists ::env(RAM_SPEF)]} {
  error "ram hold: RAM_SPEF must name the parasitics of corner $corner"
}
set spef $::env(RAM_SPEF)
foreach path [list $database $spef] {
  if {![file exists $path]} {
    error "ram hold: $path does not exist"
  }
}

read_libs $corner
read_db $database
set ::clock_tree_built 1
read_constraints constraints/mds_func.sdc
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_propagated_clock [all_clocks]
puts "ram hold: $corner, $database, parasitics $spef, constraints constraints/mds_func.sdc"

# Worst hold slack at the input pins of each RAM
set rams [lsort [lmap inst [get_cells -hierarchical *u_macro] { get_full_name $inst }]]
if {[llength $rams] != 10} {
  error "ram hold: [llength $rams] RAMs found, 10 expected"
}
set worst ""
foreach ram $rams {
  set pins [get_pins -of_objects [get_cells $ram] -filter "direction == input"]
  set path [lindex [find_timing_paths -path_delay min -to $pins -sort_by_slack] 0]
  if {$path eq ""} {
    error "ram hold: no hold path to $ram"
  }
  set slack [expr {[get_property $path slack]}]
  set pin [get_full_name [get_property $path endpoint]]
  puts [format "ram hold: %s %-32s worst input %-40s %+.1f ps" $corner $ram [file tail $pin] $slack]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $pin]
  }
}
puts [format "ram hold: %s worst RAM input %s %+.1f ps" $corner [lindex $worst 1] [lindex $worst 0]]

# The worst one, both clock paths in full
report_checks -path_delay min -to [get_pins [lindex $worst 1]] -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
