# Hand-off views check

source flow/platform.tcl
set view_dir [expr {[info exists ::env(CHECK_VIEWS_DIR)] ? $::env(CHECK_VIEWS_DIR) : "$build_dir/views"}]
set corners {SS TT FF}
set failures {}

# Read the timing arcs of a Liberty view as text
# The arcs of a library cell have no delay getters in Tcl, so the tables are read
# from the file. Each arc is a dict of its related pin, type, load index and the
# rise and fall values.
proc read_arcs {path} {
  set channel [open $path r]
  set library ""
  set pin ""
  set arcs {}
  set table ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set library $name
    } elseif {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> name]} {
      set pin $name
      dict set arcs $pin {}
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set arc [dict create related "" type "" index {} rise {} fall {}]
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      dict set arc related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set arc type $type
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise_transition|fall_transition)\s*\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> numbers]} {
      dict set arc index [split [string map {" " ""} $numbers] ,]
    } elseif {$table ne "" && [regexp {^\s*values\s*\(\s*"([^"]+)"} $line -> numbers]} {
      set side [expr {[string match *rise* $table] ? "rise" : "fall"}]
      dict set arc $side [split [string map {" " ""} $numbers] ,]
      set table ""
      if {[dict get $arc rise] ne {} && [dict get $arc fall] ne {}} {
        dict lappend arcs $pin $arc
      }
    }
  }
  close $channel
  return [list $library $arcs]
}

# Pick the value at the load nearest 10 fF, the budgets' load
proc at_load {arc side} {
  set values [dict get $arc $side]
  set index [dict get $arc index]
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set best 0
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {abs([lindex $index $i] - 10.0) < abs([lindex $index $best] - 10.0)} {
      set best $i
    }
  }
  return [lindex $values $best]
}

# Read the abstract back with the technology
puts "views: reading $view_dir/mds.lef"
read_lef $tech_lef
if {[catch {read_lef $view_dir/mds.lef} message]} {
  lappend failures "abstract does not read: $message"
}
set master [[ord::get_db] findMaster mds]
set lef_pins {}
if {$master eq "NULL"} {
  lappend failures "abstract has no macro mds"
} else {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "views: abstract %s, %.3f by %.3f um, %d pins" [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [llength [$master getMTerms]]]
  if {[$master getType] ne "BLOCK"} {
    lappend failures "abstract is class [$master getType], not BLOCK"
  }

  # Check the supply pins and obstruction layers
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {$name ni {VDD VSS}} {
      lappend lef_pins $name
      continue
    }
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    puts "views: supply pin $name [$mterm getSigType], shapes by layer: $layers"
    if {$shapes == 0 || [dict keys $layers] ne {M9}} {
      lappend failures "supply pin $name is not on M9 alone ($layers)"
    }
  }
  foreach name {VDD VSS} {
    if {[$master findMTerm $name] eq "NULL"} {
      lappend failures "abstract has no supply pin $name"
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
  }
  puts "views: obstructions by layer: $obstructions"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} {
      lappend failures "abstract has no obstruction on $layer"
    }
  }
  foreach layer [dict keys $obstructions] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8}} {
      lappend failures "abstract has an obstruction on $layer"
    }
  }
}

# Read each timing view back and compare its ports with the abstract
# Every corner has a late model and an early one for hold at the chip.
foreach corner $corners {
  foreach model [list mds_$corner mds_${corner}_early] {
    set path $view_dir/$model.lib
    puts "views: reading $path"
    if {![file exists $path] || [catch {read_liberty $path} message]} {
      lappend failures "$path does not read"
      set views($model) {}
      continue
    }
    lassign [read_arcs $path] library arcs
    set views($model) $arcs
    set cell [get_lib_cells -quiet $library/mds]
    if {$library ne $model} {
      lappend failures "$path holds library $library"
    }
    if {$cell eq ""} {
      lappend failures "$path has no cell mds"
    }
    set missing {}
    foreach name $lef_pins {
      if {![dict exists $arcs $name]} {
        lappend missing $name
      }
    }
    set extra {}
    foreach name [dict keys $arcs] {
      if {$name ni $lef_pins} {
        lappend extra $name
      }
    }
    puts "views: $model library $library, [dict size $arcs] pins, [llength $missing] abstract pins missing, [llength $extra] pins not in the abstract"

    # Count the pins without any arc by bus
    # Tied outputs, unread inputs and the held scan enable have none. Whether
    # every port that the constraints time has its arcs is checked against flat
    # timing, one corner a session.
    set untimed {}
    dict for {name pin_arcs} $arcs {
      if {![llength $pin_arcs]} {
        dict incr untimed [regsub {\[\d+\]$} $name ""]
      }
    }
    puts "views: $model pins without a timing arc: [tcl::mathop::+ 0 {*}[dict values $untimed]], by bus: $untimed"
    if {[llength $missing] || [llength $extra]} {
      lappend failures "$path and the abstract differ in pins: [lrange [concat $missing $extra] 0 9]"
    }
  }
  set views($corner) $views(mds_$corner)
}

# Show the clock, one output and one input at every corner
set output_port [expr {[info exists ::env(CHECK_VIEWS_OUTPUT)] ? $::env(CHECK_VIEWS_OUTPUT) : "fctx_ready"}]
set input_port [expr {[info exists ::env(CHECK_VIEWS_INPUT)] ? $::env(CHECK_VIEWS_INPUT) : "fctx_valid"}]
foreach corner $corners {
  foreach port [list clk $output_port $input_port] {
    if {![dict exists $views($corner) $port]} continue
    foreach arc [dict get $views($corner) $port] {
      set related [expr {[dict get $arc related] eq "" ? "" : " from [dict get $arc related]"}]
      puts [format "views: %s %s %s%s, rise %.1f ps, fall %.1f ps" $corner $port \
        [dict get $arc type] $related [at_load $arc rise] [at_load $arc fall]]
    }
  }
}

# Compare the clock-to-output arcs of the corners
# Every entry of every table must be larger at the slower corner.
foreach {slow fast} {SS FF SS TT TT FF} {
  set compared 0
  set inverted {}
  set least ""
  dict for {pin slow_arcs} $views($slow) {
    if {![dict exists $views($fast) $pin]} continue
    set fast_arcs [dict get $views($fast) $pin]
    foreach slow_arc $slow_arcs {
      if {[dict get $slow_arc type] ni {rising_edge falling_edge}} continue
      foreach fast_arc $fast_arcs {
        if {[dict get $fast_arc type] ne [dict get $slow_arc type]
            || [dict get $fast_arc related] ne [dict get $slow_arc related]} continue
        foreach side {rise fall} {
          foreach slow_value [dict get $slow_arc $side] fast_value [dict get $fast_arc $side] {
            set margin [expr {$slow_value - $fast_value}]
            if {$least eq "" || $margin < [lindex $least 0]} {
              set least [list $margin $pin]
            }
            if {$margin <= 0} {
              lappend inverted $pin
            }
          }
        }
        incr compared
      }
    }
  }
  set inverted [lsort -unique $inverted]
  if {$compared == 0} {
    lappend failures "no clock-to-output arcs to compare between $slow and $fast"
    continue
  }
  puts [format "views: %s against %s, %d clock-to-output arcs, least margin %.1f ps at %s, %d pins not slower" \
    $slow $fast $compared {*}$least [llength $inverted]]
  if {[llength $inverted]} {
    lappend failures "$slow is not slower than $fast at [llength $inverted] outputs: [lrange $inverted 0 9]"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "views: FAIL $failure"
  }
  exit 1
}
puts "views: PASS, the abstract and the late and early SS, TT and FF models read back in order"
exit 0
