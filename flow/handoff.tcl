# Hand-off parasitics and pin table

source flow/platform.tcl
set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : $threads}]

# Parasitics of one corner
# ASAP7 has one set of extraction rules, so each corner is extracted with the same
# rules into a SPEF of its own, one corner a session.
if {$step eq "spef"} {
  set corner $::env(HANDOFF_CORNER)
  read_db $build_dir/final.odb
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff_dir/mds_$corner.spef.new
  file rename -force $handoff_dir/mds_$corner.spef.new $handoff_dir/mds_$corner.spef
  puts "handoff: $corner parasitics $handoff_dir/mds_$corner.spef from $platform_dir/rcx_patterns.rules"
  exit
}

if {$step ne "pins"} {
  error "handoff: HANDOFF_STEP must be spef or pins, not $step"
}

# Read the port budgets of both modes from the limits
# Only the simple form of [[timing.port]] that the limits use is read: a name
# list, a mode list and the two budgets in ns. The first match wins.
proc read_budgets {path} {
  set channel [open $path r]
  set blocks {}
  set inside 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*\[\[?([\w.]+)\]\]?\s*$} $line -> table]} {
      if {$inside} {
        lappend blocks $block
      }
      set inside [expr {$table eq "timing.port"}]
      set block {}
    } elseif {$inside && [regexp {^\s*(name|modes|input_ns|output_ns)\s*=\s*\[([^\]]*)\]} $line -> key items]} {
      dict set block $key [regexp -all -inline {[^\s",]+} $items]
    }
  }
  close $channel
  if {$inside} {
    lappend blocks $block
  }
  set budgets {}
  foreach block $blocks {
    if {![dict exists $block modes] || ![dict exists $block input_ns]} continue
    lappend budgets $block
  }
  if {![llength $budgets]} {
    error "handoff: no port budgets in $path"
  }
  return $budgets
}

proc budget {budgets name direction mode} {
  set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
  foreach block $budgets {
    if {$mode ni [dict get $block modes]} continue
    foreach pattern [dict get $block name] {
      if {[string match $pattern $name]} {
        return [format %.0f [expr {1000 * [lindex [dict get $block $key] end]}]]
      }
    }
  }
  return ""
}

set budgets [read_budgets signoff/mds.limits.toml]

# Read the layout with the functional constraints at SS
read_libs SS
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints constraints/mds_func.sdc
set_propagated_clock [all_clocks]

# Find the clock of each port from its paths
# An input takes the clock of the registers that capture it, an output the clock
# of the register that launches it.
proc port_clock {name direction} {
  if {$direction eq "input"} {
    set path_ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]
    if {![llength $path_ends]} {
      return ""
    }
    return [get_name [[lindex $path_ends 0] target_clk]]
  }
  set path_ends [find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 1]
  if {![llength $path_ends]} {
    return ""
  }
  return [get_name [get_property [lindex $path_ends 0] startpoint_clock]]
}

# Collect each signal pin's shape, edge and clock
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set direction [string tolower [$bterm getIoType]]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    error "handoff: $name has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set along [expr {$edge in {west east} ? $y : $x}]
  if {$name eq "clk"} {
    set clock "core_clk source"
  } elseif {$name eq "rst_n"} {
    set clock "asynchronous"
  } else {
    set clock [port_clock $name $direction]
    if {$clock eq ""} {
      set clock "untimed"
    }
  }
  set func [expr {$name eq "clk" ? "" : [budget $budgets $name $direction func]}]
  set shift [expr {$name eq "clk" ? "" : [budget $budgets $name $direction shift]}]
  lappend rows [list $edge $along $name [[$box getTechLayer] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    $direction $clock $func $shift]
}

# Write the table in pin order along each edge
set path $handoff_dir/mds_pins.csv
set channel [open $path.new w]
puts $channel "port,edge,layer,x_um,y_um,direction,clock,func_budget_ps,shift_budget_ps"
set counts {}
foreach edge {west north east south} {
  foreach row [lsort -index 1 -integer [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y direction clock func shift
    puts $channel [join [list $name $edge $layer $x $y $direction $clock $func $shift] ,]
    dict incr counts $edge
  }
}
close $channel
file rename -force $path.new $path
set clocks {}
foreach row $rows {
  dict incr clocks [lindex $row 7]
}
puts "handoff: pin table $path, [llength $rows] pins, by edge: $counts, by clock: $clocks"
