# Timing of the ECO's new paths on the final database

source flow/platform.tcl

# Read the corners, the final database and its parasitics
set corners {SS TT FF}
define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/final.odb
set_thread_count $threads
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# Report the worst path through each added cell
# Each search frees the paths of the one before, so each slack is read at once.
proc path_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    error "eco: no path for $args"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set channel [open $build_dir/eco_cells.txt r]
set names [split [string trim [read $channel]] "\n"]
close $channel
set block [ord::get_db_block]
foreach corner {SS FF} {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: added cell $name is not in the final database"
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [get_pins "$name/[[$iterm getMTerm] getName]"]
      }
    }
    set setup [path_slack -path_delay max -corner $corner -through $output]
    set hold [path_slack -path_delay min -corner $corner -through $output]
    puts [format "eco: %s %-22s setup %7.1f ps, hold %6.1f ps, hold path %s to %s" $corner $name \
      [lindex $setup 0] [lindex $hold 0] [lindex $hold 1] [lindex $hold 2]]
  }
}

# Check slew, capacitance and fanout of the whole block
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage_slack "eco: final" $corners
