# Hand-off views

source flow/platform.tcl
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# Take fewer threads when asked
if {[info exists ::env(VIEW_THREADS)]} {
  set threads $::env(VIEW_THREADS)
}
set_thread_count $threads

# Abstract
# The writer takes every supply shape from M1 to M9 into the VDD and VSS pins, so
# they are trimmed to the M9 straps that the chip's grid lands on. M8 keeps its
# obstruction, because its straps are in the layout but in no pin. Each obstruction
# is widened to the whole outline, since the writer starts them at the lowest shape
# (2.137 um up) and would leave a strip along the south edge open to top routing.
if {$view eq "abstract"} {
  read_db $build_dir/final.odb
  set full_lef $view_dir/mds_full.lef
  write_abstract_lef -bloat_occupied_layers $full_lef

  set supply_layers {M9}
  set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8}
  set input [open $full_lef r]
  set output [open $view_dir/mds.lef.new w]
  set section header
  set keep 1
  set dropped_vias 0
  set via_uses 0
  set last ""
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]

    # Drop the via definitions, which only the supply pins' via stacks use
    if {$section eq "header" && $first eq "VIA"} {
      set section via
      set via_name [lindex $words 1]
      incr dropped_vias
      continue
    }
    if {$section eq "via"} {
      if {$first eq "END" && [lindex $words 1] eq $via_name} {
        set section header
      }
      continue
    }

    # Keep the chosen layers of supply pins and obstructions
    if {$first eq "PIN"} {
      set section [expr {[lindex $words 1] in {VDD VSS} ? "supply" : "pin"}]
      set keep 1
    } elseif {$first eq "SIZE"} {
      set outline [format "     RECT  0 0 %s %s ;" [lindex $words 1] [string trimright [lindex $words 3] ";"]]
    } elseif {$first eq "OBS"} {
      set section obstruction
      set keep 1
    } elseif {$first eq "LAYER" && $section in {supply obstruction}} {
      set layer [string trimright [lindex $words 1] ";"]
      set allowed [expr {$section eq "supply" ? $supply_layers : $obstruction_layers}]
      set keep [expr {$layer in $allowed}]
    } elseif {$first eq "RECT" && $section eq "obstruction"} {
      set line $outline
    } elseif {$first eq "VIA" && $section eq "supply"} {
      continue
    } elseif {$first eq "VIA"} {
      incr via_uses
    } elseif {$first ni {RECT POLYGON} && ![string is double -strict $first]} {
      set keep 1
    }
    if {$keep && !($line eq "" && $last eq "")} {
      puts $output $line
      set last $line
    }
  }
  close $input
  close $output
  file delete $full_lef
  if {$via_uses} {
    error "views: $via_uses signal pin shapes use vias whose definitions were dropped"
  }
  file rename -force $view_dir/mds.lef.new $view_dir/mds.lef
  puts "views: abstract $view_dir/mds.lef, supply pins on $supply_layers, obstructions on $obstruction_layers, $dropped_vias via definitions dropped"
  exit
}

# Timing model at one corner
set corner $view
if {$corner ni {SS TT FF}} {
  error "views: VIEW must be abstract, SS, TT or FF, not $corner"
}
read_libs $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Derive the functional constraints without input drivers
# The model writer counts the clock port's driving cell into every arc (about 25 ps),
# so the copy leaves out every set_driving_cell command with its continuation lines.
set channel [open constraints/mds_func.sdc r]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set removed 0
set continued 0
foreach line $lines {
  if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
    set continued [regexp {\\$} $line]
    incr removed
    continue
  }
  lappend kept $line
}
set view_sdc $view_dir/mds_func_$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "views: $corner constraints $view_sdc, $removed lines of set_driving_cell left out"

# Read the constraints on the built tree
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
puts [format "views: %s worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_timing_model -library_name mds_$corner -cell_name mds $view_dir/mds_$corner.lib.new
file rename -force $view_dir/mds_$corner.lib.new $view_dir/mds_$corner.lib
puts "views: $corner timing model $view_dir/mds_$corner.lib"
