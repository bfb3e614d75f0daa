# Floorplan and scan check

source flow/platform.tcl
set database $::env(CHECK_DATABASE)
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check: pass $message"
}
proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Collect the RAMs by instance path
set rams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set rams [string map {\\/ /} [$inst getName]] $inst
  }
}

# Starting utilization: synthesized cells, taps and RAMs over the core
# Buffers that placement and repair add carry the resizer's names and are left out.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(place|wire|load_slew|input|output|rebuffer|split|max_cap|max_length|fanout)\d+$} [$inst getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
if {$utilization >= 50.0 && $utilization <= 58.0} {
  pass [format "utilization %.1f%% of a %s x %s um core, within 50 to 58%%" $utilization [um [$core dx]] [um [$core dy]]]
} else {
  fail [format "utilization %.1f%%, not near 53%%" $utilization]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect >= 0.8 && $aspect <= 1.25} {
  pass [format "core aspect %.2f, near square" $aspect]
} else {
  fail [format "core aspect %.2f, not near square" $aspect]
}

# RAMs: inside the core, on the site grid, apart from each other
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {name inst} $rams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name is off the site grid"
  }
  dict for {other other_inst} $rams {
    if {$other eq $name} continue
    set other_box [$other_inst getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps $other"
    }
  }
}
if {[dict size $rams] == 10} {
  pass "10 RAMs placed"
} else {
  fail "[dict size $rams] RAMs, not 10"
}

# RAM bands: column from the west, row, and the side that the pins must face
set plan {
  u_unit0/u_work_ram/u_macro    0 south east
  u_unit1/u_work_ram/u_macro    0 north east
  u_slot3/u_slot_ram/u_macro    1 south west
  u_slot0/u_slot_ram/u_macro    1 north west
  u_actx/u_actx_ram/u_macro     2 south west
  u_fctx/u_snapshot_ram/u_macro 2 north east
  u_slot2/u_slot_ram/u_macro    3 south east
  u_slot1/u_slot_ram/u_macro    3 north east
  u_unit3/u_work_ram/u_macro    4 south west
  u_unit2/u_work_ram/u_macro    4 north west
}
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set columns {}
foreach centre [lsort -integer [lmap inst [dict values $rams] {centre_x $inst}]] {
  if {![llength $columns] || $centre - [lindex $columns end] > [[[lindex [dict values $rams] 0] getMaster] getWidth] / 2} {
    lappend columns $centre
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {name column row facing} $plan {
  if {![dict exists $rams $name]} {
    fail "no RAM $name"
    continue
  }
  set inst [dict get $rams $name]
  set box [$inst getBBox]
  set found_column 0
  while {$found_column < [llength $columns] - 1 &&
         abs([lindex $columns [expr {$found_column + 1}]] - [centre_x $inst]) < abs([lindex $columns $found_column] - [centre_x $inst])} {
    incr found_column
  }
  set found_row [expr {[$box yMin] < $middle ? "south" : "north"}]

  # Find the pin edge from where the pins are, whatever the orientation says
  set pin_box [[$inst findITerm "rd_out\[0\]"] getBBox]
  set pin_side [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax] ? "west" : "east"}]

  # Measure the free channel in front of the pin edge
  set channel_start [expr {$pin_side eq "east" ? [$box xMax] : [$box xMin]}]
  set channel [expr {$pin_side eq "east" ? [$core xMax] - $channel_start : $channel_start - [$core xMin]}]
  dict for {other other_inst} $rams {
    set other_box [$other_inst getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin] || $other eq $name} continue
    if {$pin_side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set channel [expr {min($channel, [$other_box xMin] - [$box xMax])}]
    } elseif {$pin_side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set channel [expr {min($channel, [$box xMin] - [$other_box xMax])}]
    }
  }

  set summary "$name column $found_column $found_row, [$inst getOrient], pins face $pin_side, channel [um $channel] um"
  if {$found_column != $column || $found_row ne $row} {
    fail "$summary: planned column $column $row"
  } elseif {$pin_side ne $facing} {
    fail "$summary: pins must face $facing"
  } elseif {$channel < 12 * $dbu} {
    fail "$summary: under 12 um"
  } else {
    pass $summary
  }
}

# Keep-outs: no row within the halo of a RAM, and a hold-buffer strip at each pin edge
set halo [expr {round(1.0 * $dbu)}]
set strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100 && ![$blockage isSoft]} {
    incr strips
  }
}
set crowded {}
dict for {name inst} $rams {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      lappend crowded $name
      break
    }
  }
}
if {[llength $crowded]} {
  fail "rows within 1 um of [join $crowded {, }]"
} else {
  pass "every RAM has a halo of at least 1 um without rows"
}
if {$strips >= [dict size $rams]} {
  pass "$strips hold-buffer strips at half density beside the RAM pin edges"
} else {
  fail "$strips hold-buffer strips for [dict size $rams] RAMs"
}

# Pin sides and layers
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "$name has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  set group [lindex [split $name _] 0]
  dict lappend sides $group [list $side $layer [$box yMin] [$box xMin]]
}
set expected {e0 west e1 west e2 east e3 east fctx north axi north clk north rst north ctrl north scan north}
foreach {group side} $expected {
  set layers [lsort -unique [lmap pin [dict get $sides $group] {lindex $pin 1}]]
  set found [lsort -unique [lmap pin [dict get $sides $group] {lindex $pin 0}]]
  if {$found ne $side} {
    fail "$group pins on $found, planned $side"
  } elseif {[string match e? $group] && [lsort $layers] ne {M4 M6}} {
    fail "$group pins on $layers, planned M4 and M6"
  } else {
    pass "$group pins on the $side edge, on [join $layers { and }]"
  }
}
foreach {south north} {e0 e1 e3 e2} {
  set top [tcl::mathfunc::max {*}[lmap pin [dict get $sides $south] {lindex $pin 2}]]
  set bottom [tcl::mathfunc::min {*}[lmap pin [dict get $sides $north] {lindex $pin 2}]]
  if {$top < $bottom} {
    pass "$south pins south of $north pins"
  } else {
    fail "$south pins reach north of $north pins"
  }
}
set clock_x [lindex [lindex [dict get $sides clk] 0] 3]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs($clock_x - $centre) <= $dbu} {
  pass "clk at the centre of the north edge"
} else {
  fail "clk [um [expr {$clock_x - $centre}]] um from the centre"
}

# Routing layers in the flow's settings and the database
if {$signal_max_layer eq "M7" && $clock_max_layer eq "M7" && $supply_max_layer eq "M9"} {
  pass "signals and clocks routed up to M7, supplies up to M9"
} else {
  fail "routing layers: signals $signal_max_layer, clocks $clock_max_layer, supplies $supply_max_layer"
}
set top_routing [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_routing} {
        lappend high [$net getName]
        break
      }
    }
  }
}
if {[llength $high]} {
  fail "signals above M7: [lrange $high 0 9]"
} else {
  pass "no signal pin or wire above M7"
}

# Scan chains: follow each from scan_in through SI and QN to scan_out
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [next_scan_flop [$output getNet]]
        }
      }
    }
  }
  return ""
}
set lengths {}
set chained 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {[set flop [next_scan_flop $net]] ne ""} {
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$length > $scan_flops} break
  }

  # Reach scan_out through buffers only
  set ends_at ""
  set visited 0
  while {$ends_at eq "" && $visited < 4} {
    incr visited
    if {[llength [$net getBTerms]]} {
      set ends_at [[lindex [$net getBTerms] 0] getName]
      break
    }
    set following ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { set following [$output getNet] }
        }
      }
    }
    if {$following eq ""} break
    set net $following
  }
  if {$ends_at ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$ends_at', not scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
} elseif {$scan_flops >= 8 * $scan_chains && $spread > 2} {
  fail "chain lengths [join $lengths {, }] differ by $spread"
} else {
  pass "$scan_chains chains of [join $lengths {, }] flops hold all $scan_flops scan flops"
}

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
