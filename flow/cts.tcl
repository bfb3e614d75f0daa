# Clock tree

source flow/platform.tcl
read_checkpoint $build_dir/placed.odb SS
set_thread_count $threads
set_wire_parasitics
set_flow_dont_use
set block [ord::get_db_block]

# Find the registers that write each RAM
# Each RAM is later clocked from the branch that feeds these registers.
set rams {}
set writers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set inputs [get_pins -filter "direction == input" $name/*]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string first / [get_full_name $start]] < 0} continue
    set writer [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {[$writer findITerm CLK] ne "NULL"} {
      dict set writers $name $writer 1
    }
  }
  lappend rams $inst
}

# Take the RAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead of
# the registers and costs hold buffers.
foreach inst $rams {
  [$inst findITerm clk] disconnect
}
puts "cts: [llength $rams] RAM clock pins taken off the tree"

# Build one tree for the core and control clocks
# The shift clock shares the clk port and stops the tree builder (CTS-0114), so it
# leaves this session. The repair stage reads the constraints whole again.
delete_clock [get_clocks scan_clk]

# The tree's buffers are SLVT, which the cell list keeps for combinational
# cells: with LVT buffers the routed tree of the release 1.4 scheduler read
# 366.2 ps against the 350 ps cap. Gates and flops stay RVT and LVT. Dummy loads
# are off because the builder would take inverters of any drive for them.
# Without -no_insertion_delay the builder puts 19 delay buffers ahead of the
# control clock gate and ctrl_clk reaches 780 ps. The tree gets no non-default rule, since repair after the tree
# stops on one (ODB-0445).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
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
set large_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] eq "BUFx16f_ASAP7_75t_SL"} {
      $driver swapMaster $large_buffer
      incr upsized
    }
  }
}
puts "cts: $upsized gate drivers upsized"

# Split the far gates off each trunk net
# A trunk net that drives raised gates can reach 134 um, and its far gates got
# their clock 72 to 92 ps after the driver with 220 to 280 ps edges. Gates more
# than 60 um from the driver, three or more on one net, move to a BUFx16f at
# their centre, which the driver reaches on one wire. The control clock's gate
# stays on its trunk net: on a split buffer its whole tree came 52 ps later at
# SS, and in shift mode the AXI port inputs, which count from the shift clock's
# mean arrival at the core registers, then missed hold into the control
# registers by up to 25 ps at FF, on paths that the flow's repair does not time.
set split_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set control_gate [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks ctrl_clk] sources]]]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUFx24* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {$inst eq $control_gate} continue
    lassign [$inst getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > 60 * [$block getDbUnitsPerMicron]} { lappend far $iterm }
  }
  if {[llength $far] < 3} continue
  set sx 0
  set sy 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set buffer [odb::dbInst_create $block $split_buffer clkbuf_split_$split]
  set feed [odb::dbNet_create $block clknet_split_$split]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $feed
  }
  $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s split, %d of its gates more than 60 um away now on clkbuf_split_%d" \
    [$net getName] [llength $far] $split]
  incr split
}
puts "cts: $split trunk nets split"

# Move the root buffer next to the clock port
# The builder puts it in the middle of the core, 98 um from the port, and the port's
# driving cell then gave it an 84 ps edge.
set port [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [$block findInst clkbuf_0_clk]
$root setLocation [expr {[$port xMin] - [[$root getMaster] getWidth] / 2}] \
  [expr {[$port yMin] - 3 * [[$root getMaster] getHeight]}]
puts "cts: root buffer moved next to the clock port"

# Driver of a net, or none
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Give far registers on a leaf net a buffer of their own
# The builder's clusters under a clock gate can take a register that lies far
# from the rest: two address flops of the above-context store hung 95 to 101 um
# from their leaf buffer and saw 86 ps edges against the 60 ps limit. Registers
# more than 50 um from the leaf buffer that drives them are grouped by 20 um of
# distance, and each group gets a BUFx4 at its centre on the leaf net.
set local_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set localized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] dx dy
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) <= 50 * $dbu} continue
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] gx gy
      if {abs($x - $gx) + abs($y - $gy) <= 20 * $dbu} {
        lset groups $index [concat [lindex $groups $index] [list [list $x $y $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list [list $x $y $iterm]] }
  }
  foreach group $groups {
    set sx 0
    set sy 0
    foreach member $group {
      incr sx [lindex $member 0]
      incr sy [lindex $member 1]
    }
    set buffer [odb::dbInst_create $block $local_buffer clkbuf_local_$localized]
    set feed [odb::dbNet_create $block clknet_local_$localized]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $feed
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr localized
  }
}
puts "cts: $localized local buffers for registers more than 50 um from their leaf buffer"

# Clock each RAM from the branch above its writers
# A writer on the ungated tree gives the net that feeds its leaf buffer. A gated
# writer gives the net that feeds its top clock gate, since the RAM clock must
# never pass a gate. The branch that most writers give wins, and the path from the
# root down to it stays common to both sides of the RAM's hold check.
proc branch_above {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    lappend chain $driver
    set net [[$driver findITerm [clock_input $driver]] getNet]
  }
  set level 0
  for {set index 0} {$index < [llength $chain]} {incr index} {
    if {[string match ICG* [[[lindex $chain $index] getMaster] getName]]} { set level $index }
  }
  return [lindex $chain $level]
}
proc clock_input {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}
}
proc ram_latency {inst} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  expr {[lindex [dict values [dict get $times core_clk]] 0] * 1e12}
}

# Drive each RAM clock pin from a buffer beside that branch, or beside the one above
# Where the writers are gated, the branch's own net is a trunk net, and the long
# wire to the RAM pin slowed every sink below it by up to 100 ps, so a BUFx16f
# beside the branch drives that wire and a BUFx4 at the RAM pin gives the pin a
# sharp edge (a single buffer 123 um away left 252 ps of slew at TT). The pair
# costs about as much as the gate and its subtree, so the branch one level up is
# tried as well, and the tap that clocks the RAM earlier is kept.
set ram_driver [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set pin_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set_propagated_clock [all_clocks]
set ram_index 0
foreach inst $rams {
  set name [$inst getName]
  if {![dict exists $writers $name]} {
    error "cts: $name has no register that writes it"
  }
  set votes [dict create]
  foreach writer [dict keys [dict get $writers $name]] {
    set branch [branch_above [$writer findITerm CLK]]
    if {$branch ne ""} {
      dict lappend votes [[$branch findITerm [clock_input $branch]] getNet] $branch
    }
  }
  if {![dict size $votes]} {
    error "cts: no clock branch found above the writers of $name"
  }
  set tap ""
  set voters {}
  dict for {net branches} $votes {
    if {[llength $branches] > [llength $voters]} {
      set tap $net
      set voters $branches
    }
  }
  set candidates [list [list $tap [lindex $voters 0]]]
  set above [driver_of $tap]
  if {$above ne "" && [[$above findITerm [clock_input $above]] getNet] ne "NULL"} {
    lappend candidates [list [[$above findITerm [clock_input $above]] getNet] $above]
  }

  set buffer [odb::dbInst_create $block $ram_driver clkbuf_ram_$ram_index]
  set feed [odb::dbNet_create $block clknet_ram_$ram_index]
  $feed setSigType CLOCK
  [$buffer findITerm Y] connect $feed
  $buffer setPlacementStatus PLACED
  set local [odb::dbInst_create $block $pin_buffer clkbuf_ram_pin_$ram_index]
  set ram_net [odb::dbNet_create $block clknet_ram_pin_$ram_index]
  $ram_net setSigType CLOCK
  [$local findITerm A] connect $feed
  [$local findITerm Y] connect $ram_net
  [$inst findITerm clk] connect $ram_net
  set box [[$inst findITerm clk] getBBox]
  $local setLocation [$box xMin] [$box yMin]
  $local setPlacementStatus PLACED
  set best ""
  foreach candidate $candidates {
    lassign $candidate net beside
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[$beside getLocation]
    set time [ram_latency $inst]
    puts [format "cts: %s clock at %.1f ps from %s" $name $time [$net getName]]
    if {$best eq "" || $time < [lindex $best 0]} {
      set best [list $time {*}$candidate]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best time net beside
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}[$beside getLocation]
  incr ram_index
  puts [format "cts: %s clk from %s, the branch above %d of its %d writers or the one above that" $name \
    [$net getName] [llength $voters] [dict size [dict get $writers $name]]]
}

# Pad the early branches
# The latest sinks set the insertion. Each leaf buffer or gate whose earliest
# register arrives more than 40 ps ahead of the latest gets a BUFx4 in front of
# it, one a pass, as long as its own latest register stays 25 ps clear of the
# latest. The 40 ps target leaves the RAMs room to run early within the 80 ps
# skew limit. Each pass legalizes first, because legalizing the new buffers
# shifted arrivals by up to 16 ps.
# The latest counts at most 340 ps. The first pass reads the trunk wires before
# the pads unload them, and branches padded up to such a latest became the
# latest sinks, 16 ps over the 350 ps cap after routing, while no unpadded
# register passed 312 ps. Routing took 8 to 10 ps off these estimates.
proc branch_of {iterm} {
  set net [$iterm getNet]
  set leaf [driver_of $net]
  # A register on a local buffer belongs to the leaf above it, since a pad
  # ahead of that leaf delays both; counted apart, they were pushed 30 ps past
  # the latest register
  if {$leaf ne "" && [string match clkbuf_local_* [$leaf getName]]} {
    set leaf [driver_of [[$leaf findITerm A] getNet]]
  }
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
proc insert_pad {input} {
  global block pad_buffer padded
  set parent [$input getNet]
  set buffer [odb::dbInst_create $block $pad_buffer clkbuf_pad_$padded]
  set net [odb::dbNet_create $block clknet_pad_$padded]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
  set box [$input getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr padded
}
set_propagated_clock [all_clocks]
set pad_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set padded 0
set flop_skew 40
set flop_clearance 25
set latest_ceiling 340
for {set pass 0} {$pass < 6} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set branches {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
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
  set reference [expr {min($latest, $latest_ceiling)}]
  set added 0
  dict for {branch times} $branches {
    if {[tcl::mathfunc::min {*}$times] >= $reference - $flop_skew} continue
    if {[tcl::mathfunc::max {*}$times] + $flop_clearance > $reference} continue
    insert_pad [$branch findITerm [expr {[string match ICG* [[$branch getMaster] getName]] ? "CLK" : "A"}]]
    incr added
  }
  puts [format "cts: pass %d, registers %.1f to %.1f ps, %d pad buffers added" $pass $earliest $latest $added]
  if {!$added} break
}

# Hold each RAM within the skew limit
# A RAM more than 66 ps ahead of the latest register at SS gets a BUFx4 in front
# of its clock pin, one a pass. The 14 ps left to the 80 ps limit cover the
# change from placement estimates to extracted wires (6 ps at the last release).
# The latest counts at most 340 ps here too.
set ram_lead 66
for {set pass 0} {$pass < 8} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies {}] core_clk]
  set latest 0
  dict for {pin times} $latencies {
    set latest [expr {max($latest, [lindex [dict values $times] 0] * 1e12)}]
  }
  set added 0
  foreach inst $rams {
    set pin [get_pins [$inst getName]/clk]
    set time [expr {[lindex [dict values [dict get $latencies $pin]] 0] * 1e12}]
    if {$time >= min($latest, $latest_ceiling) - $ram_lead} continue
    insert_pad [$inst findITerm clk]
    incr added
  }
  puts [format "cts: RAM pass %d, latest register %.1f ps, %d RAM pad buffers added" $pass $latest $added]
  if {!$added} break
}

# Report each RAM against its writers
set latencies [dict get [::clock_arrival::latencies {}] core_clk]
foreach inst $rams {
  set name [$inst getName]
  set ram [expr {[lindex [dict values [dict get $latencies [get_pins $name/clk]]] 0] * 1e12}]
  set times {}
  foreach writer [dict keys [dict get $writers $name]] {
    set pin [get_pins [$writer getName]/CLK]
    if {[dict exists $latencies $pin]} {
      lappend times [expr {[lindex [dict values [dict get $latencies $pin]] 0] * 1e12}]
    }
  }
  puts [format "cts: %s clock at %.1f ps, writers %.1f to %.1f ps at SS" $name $ram \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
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
