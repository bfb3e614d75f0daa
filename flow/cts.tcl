# Clock tree

source flow/platform.tcl
read_checkpoint $build_dir/placed.odb SS
set_thread_count $threads
set_wire_parasitics
set_flow_dont_use
set block [ord::get_db_block]

# Take the RAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead of
# the registers and costs hold buffers. Each RAM joins the nearest register leaf after.
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend rams $inst
  $pin disconnect
}
puts "cts: [llength $rams] RAM clock pins taken off the tree"

# Build one tree for the core and control clocks
# The shift clock shares the clk port and stops the tree builder (CTS-0114), so it
# leaves this session. The repair stage reads the constraints whole again.
delete_clock [get_clocks scan_clk]

# Buffers are LVT only, for the insertion cap. Dummy loads are off because the
# builder would take SLVT inverters for them. Without -no_insertion_delay the
# builder puts 19 delay buffers ahead of the control clock gate and ctrl_clk
# reaches 780 ps. The tree gets no non-default rule, since repair after the tree
# stops on one (ODB-0445).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -no_insertion_delay -dont_use_dummy_load -apply_ndr none

# Raise each clock gate two levels up the tree
# The builder hangs the gates at the depth of the flops, so the gated flops, three
# buffers further down, arrived 90 ps after the ungated ones. Two levels up took
# the spread at SS from 160 to 100 ps. Three levels overloaded the upper nets.
set raised 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set above [[$driver findITerm A] getNet]
    if {[$above getName] eq "clk"} break
    set net $above
  }
  if {$net ne [$pin getNet]} {
    $pin disconnect
    $pin connect $net
    incr raised
  }
}
puts "cts: $raised clock gates raised"

# Upsize the trunk buffers that drive gates
# Each of these nets carries about fifteen raised gates on long wires, and its
# edge at the gates was 90 ps slow.
set upsized 0
set large_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] eq "BUFx16f_ASAP7_75t_L"} {
      $driver swapMaster $large_buffer
      incr upsized
    }
  }
}
puts "cts: $upsized gate drivers upsized"

# Move the root buffer next to the clock port
# The builder puts it in the middle of the core, 98 um from the port, and the port's
# driving cell then gave it an 84 ps edge.
set port [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [$block findInst clkbuf_0_clk]
$root setLocation [expr {[$port xMin] - [[$root getMaster] getWidth] / 2}] \
  [expr {[$port yMin] - 3 * [[$root getMaster] getHeight]}]
puts "cts: root buffer moved next to the clock port"

# Hang each RAM on the nearest leaf of the ungated tree
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} continue
  set driver [lindex [$net getITerms] 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  lappend leaves [list $net {*}[[$driver getInst] getLocation]]
}
puts "cts: [llength $leaves] leaf nets on the ungated tree"
if {![llength $leaves]} {
  error "cts: no leaf net of the ungated tree found"
}
foreach inst $rams {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: %s clk on %s, %.1f um from its driver" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Pad the early branches
# The latest sinks set the insertion. Each leaf buffer or gate whose earliest core
# sink arrives more than 50 ps ahead of the latest gets a BUFx4 in front of it, one
# a pass, as long as its own latest sink stays 30 ps clear of the latest. Each pass
# legalizes first, because legalizing the new buffers shifted arrivals by up to 16 ps.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc branch_of {iterm} {
  set net [$iterm getNet]
  set leaf [driver_of $net]
  set inst $leaf
  while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst ne "" && [string match ICG* [[$inst getMaster] getName]]} {
    return $inst
  }
  if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
    return $leaf
  }
  return ""
}
set_propagated_clock [all_clocks]
set pad_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set padded 0
for {set pass 0} {$pass < 5} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set branches {}
  dict for {pin times} [dict get [::clock_arrival::latencies {}] core_clk] {
    set branch [branch_of [sta::sta_to_db_pin $pin]]
    if {$branch ne ""} {
      dict lappend branches $branch [expr {[lindex [dict values $times] 0] * 1e12}]
    }
  }
  set earliest 1e9
  set latest 0
  dict for {branch times} $branches {
    set earliest [tcl::mathfunc::min $earliest {*}$times]
    set latest [tcl::mathfunc::max $latest {*}$times]
  }
  set added 0
  dict for {branch times} $branches {
    if {[tcl::mathfunc::min {*}$times] >= $latest - 50} continue
    if {[tcl::mathfunc::max {*}$times] + 30 > $latest} continue
    set input [$branch findITerm [expr {[string match ICG* [[$branch getMaster] getName]] ? "CLK" : "A"}]]
    set parent [$input getNet]
    set buffer [odb::dbInst_create $block $pad_buffer clkbuf_pad_$padded]
    set net [odb::dbNet_create $block clknet_pad_$padded]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$branch getLocation]
    $buffer setPlacementStatus PLACED
    incr padded
    incr added
  }
  puts [format "cts: pass %d, core sinks %.1f to %.1f ps, %d pad buffers added" $pass $earliest $latest $added]
  if {!$added} break
}

# Connect supplies and legalize the clock buffers
connect_supplies
detailed_placement
check_placement -verbose
write_db $build_dir/cts.odb

# Report the tree at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_cts
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns
