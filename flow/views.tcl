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
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build_dir/final.spef"}]
read_spef $spef

# Split an SDC into whole commands, continuation lines joined
proc sdc_commands {path} {
  set channel [open $path r]
  set commands {}
  set command ""
  foreach line [split [read $channel] "\n"] {
    append command $line
    if {[regexp {\\$} $line]} {
      append command "\n"
      continue
    }
    lappend commands $command
    set command ""
  }
  close $channel
  if {$command ne ""} {
    lappend commands $command
  }
  return $commands
}

# Derive the model constraints
# The model writer counts an input driver into every arc, the clock port's too
# (about 25 ps), so set_driving_cell is left out. The writer also relates arcs to
# clock ports only, and ctrl_clk is made inside the block at the clock gate, so
# every command on the control clock is left out as well. core_clk then runs
# through the gate to the control registers with the same latency, and the
# AXI4-Lite arcs come out on clk.
set kept {}
set drivers {}
set control {}
foreach command [sdc_commands constraints/mds_func.sdc] {
  if {[regexp {^\s*set_driving_cell\M} $command]} {
    lappend drivers $command
  } elseif {[regexp {\mctrl_clk\M|\$ctrl\M} $command]} {
    lappend control $command
  } else {
    lappend kept $command
  }
}
if {![llength $drivers] || ![llength $control]} {
  error "views: constraints/mds_func.sdc has [llength $drivers] set_driving_cell and [llength $control] control-clock commands, expected some of each"
}
set view_sdc $view_dir/mds_func_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel
puts "views: $corner constraints $view_sdc, [llength $drivers] set_driving_cell and [llength $control] control-clock commands left out"

# Read the constraints on the built tree
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
puts [format "views: %s model constraints, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set raw_lib $view_dir/mds_$corner.raw.lib
write_timing_model -library_name mds_$corner -cell_name mds $raw_lib

# Clock the AXI4-Lite ports on core_clk at the control edges
set_input_delay 0 -clock core_clk [get_ports -filter "direction == input" axi_*]
set_output_delay 0 -clock core_clk [get_ports -filter "direction == output" axi_*]

# Time each input driver into the pins of the model
source flow/port_arcs.tcl
if {[llength $drivers] != 1 || ![regexp {^\s*set_driving_cell\s+(.*\S)\s+\[all_inputs\]\s*$} [lindex $drivers 0] -> driver]} {
  error "views: expected one set_driving_cell on all inputs, not $drivers"
}
set driver_delays [model_drivers $raw_lib $corner $driver $view_dir]

# Put back the input drivers, the clock's too
# The clock port's driver belongs to the chip's tree and its arrival at clk, so
# the clock's arrival at the clk pin's loads is taken out of every arc. Its slew
# stays, because it slows the root buffer by a few ps, which a bare pin would
# hide.
foreach command $drivers {
  eval $command
}
lassign [clock_pin_arrival core_clk] early late
set clock_driver [dict create early $early late $late]
puts [format "views: %s driver on clk, %.2f ps late and %.2f ps early at the pin's loads" $corner $late $early]

# Read the budgets' load from the constraints
set budget_load ""
foreach command $kept {
  regexp {^\s*set_load\s+(\S+)\s+\[all_outputs\]} $command -> budget_load
}
if {$budget_load eq ""} {
  error "views: no set_load on all outputs in the constraints"
}

# Take every port's arcs from flat timing
set start [clock seconds]
set flat [port_arcs [get_ports *] $driver_delays $clock_driver "views: $corner flat timing,"]
puts "views: $corner flat timing of [dict size $flat] ports in [expr {[clock seconds] - $start}] s"

# Rewrite the model with the flat values
# Setup and hold constraints take the flat values, which carry the derates. Each
# clock-to-output table is scaled by the ratio of flat timing to the table at the
# budgets' load: the late model by the latest arrival, the early model by the
# earliest. The early model is for hold at the chip's receiving registers. The
# table's load is the output pin's own capacitance and the budgets' load, as a
# timer adds the two.
proc rewrite_model {raw path library flat budget_load output_kind} {
  set input [open $raw r]
  set output [open $path w]
  set pin ""
  set pin_load 0.0
  set table ""
  set index {}
  set changed {}
  set missing {}
  set values_pattern {^(\s*values\s*\(\s*")([^"]+)(".*)$}
  while {[gets $input line] >= 0} {
    if {[regexp {^(\s*library\s*\()\s*\w+\s*(\).*)$} $line -> before after]} {
      set line "$before$library$after"
    } elseif {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin]} {
      set pin_load 0.0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-\d.eE+]+)} $line -> pin_load]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      set kind [switch -glob $type {
        setup_* {list setup}
        hold_* {list hold}
        rising_edge {list $output_kind}
        *clock_tree_path {list tree}
        default {error "views: $pin has an arc of type $type"}
      }]
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $line -> table]} {
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      set index {}
    } elseif {[regexp {^\s*(rise_transition|fall_transition)\s*\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {$table ne "" && [regexp $values_pattern $line -> before numbers after]} {
      set values [split [string map {" " ""} $numbers] ,]
      if {$kind eq "tree"} {
      } elseif {![dict exists $flat $pin $kind $edge]} {
        lappend missing "$pin $kind $edge"
      } elseif {$kind in {setup hold}} {
        if {[llength $values] != 1} {
          error "views: $pin $kind has a table of [llength $values] values, expected one"
        }
        set value [dict get $flat $pin $kind $edge]
        dict set changed $pin $kind $edge [expr {$value - [lindex $values 0]}]
        set line [format "%s%.5f%s" $before $value $after]
      } else {
        set model [at_load $index $values [expr {$budget_load + $pin_load}]]
        set ratio [expr {[dict get $flat $pin $kind $edge] / $model}]
        dict set changed $pin $kind $edge [expr {[dict get $flat $pin $kind $edge] - $model}]
        set scaled {}
        foreach value $values {
          lappend scaled [format %.5f [expr {$value * $ratio}]]
        }
        set line "$before[join $scaled ,]$after"
      }
      set table ""
    }
    puts $output $line
  }
  close $input
  close $output
  if {[llength $missing]} {
    error "views: $path has arcs without a flat value: [lrange $missing 0 9]"
  }
  return $changed
}

set late [rewrite_model $raw_lib $view_dir/mds_$corner.lib.new mds_$corner $flat $budget_load late]
set early [rewrite_model $raw_lib $view_dir/mds_${corner}_early.lib.new mds_${corner}_early $flat $budget_load early]

# Stop on a flat arc that the model lacks
set gaps {}
dict for {pin kinds} $flat {
  dict for {kind edges} $kinds {
    set changed [expr {$kind eq "early" ? $early : $late}]
    foreach edge [dict keys $edges] {
      if {![dict exists $changed $pin $kind $edge]} {
        lappend gaps "$pin $kind $edge"
      }
    }
  }
}
if {[llength $gaps]} {
  error "views: [llength $gaps] flat arcs missing from the model: [lrange $gaps 0 9]"
}

# Report the largest change of each kind
foreach kind {setup hold late early} {
  set changed [expr {$kind eq "early" ? $early : $late}]
  set largest ""
  set count 0
  dict for {pin kinds} $changed {
    if {![dict exists $kinds $kind]} continue
    dict for {edge delta} [dict get $kinds $kind] {
      incr count
      if {$largest eq "" || abs($delta) > abs([lindex $largest 0])} {
        set largest [list $delta $pin $edge]
      }
    }
  }
  if {$count} {
    puts [format "views: %s %s arcs %d, largest change %+.1f ps at %s %s" $corner $kind $count {*}$largest]
  }
}

# List the ports left without arcs by bus
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "clk" && ![dict exists $flat $name]} {
    dict incr untimed [regsub {\[\d+\]$} $name ""]
  }
}
puts "views: $corner ports without arcs: $untimed"

file delete $raw_lib
file rename -force $view_dir/mds_$corner.lib.new $view_dir/mds_$corner.lib
file rename -force $view_dir/mds_${corner}_early.lib.new $view_dir/mds_${corner}_early.lib
puts "views: $corner timing models $view_dir/mds_$corner.lib and $view_dir/mds_${corner}_early.lib"
