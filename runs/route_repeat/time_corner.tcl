# Timing of a routed database at one corner

source flow/platform.tcl

set corner $::env(TIME_CORNER)
set database $::env(TIME_DB)
set parasitics $::env(TIME_SPEF)
set output $::env(TIME_OUT)

# Read the corner, the database and its parasitics
read_libs $corner
read_db $database
read_spef $parasitics
puts "time: $database at $corner with $parasitics"

# Read the flow constraints on the built tree
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# Report the worst setup and hold
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  puts [format "time: %s worst %s %.2f ps at %s from %s" $corner $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

# Report hold at the write_data[69] register
set path [lindex [find_timing_paths -path_delay min -from [get_ports {e0_actx_wr_data[69]}] -sort_by_slack] 0]
puts [format "time: %s hold %.2f ps from e0_actx_wr_data\[69\] to %s" $corner [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
report_checks -path_delay min -from [get_ports {e0_actx_wr_data[69]}] -fields {slew cap input_pins} -digits 2 > $output.wr69.rpt

# List the hold of every endpoint started from an input port
set paths [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -slack_max 1000 \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set channel [open $output.port_hold w]
foreach path $paths {
  puts $channel [format "%s %s %s %.3f" [get_full_name [get_property $path endpoint]] \
    [get_name [get_property $path endpoint_clock]] [get_full_name [get_property $path startpoint]] \
    [get_property $path slack]]
}
close $channel
puts "time: [llength $paths] input-port paths, worst five at $corner:"
foreach path [lrange $paths 0 4] {
  puts [format "  %.2f ps %s to %s (%s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_name [get_property $path endpoint_clock]]]
}
