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
