# Order of the hold endpoints as eco.tcl sorts them

source flow/platform.tcl

read_libs FF
read_db $::env(TIME_DB)
read_spef $::env(TIME_SPEF)
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# Select the endpoints as the hold rounds do, at a wider slack
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 30 -group_path_count 5000 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint]
}
set sorted [lsort -unique $endpoints]
puts "order: [llength $sorted] endpoints, first handles [lrange $sorted 0 2]"

# Write the names in the sorted order
set channel [open $::env(ORDER_OUT) w]
foreach pin $sorted {
  puts $channel [get_full_name $pin]
}
close $channel
