# SLOT_FULL and ID version 2 on the routed block

source flow/platform.tcl
set start_dir $::env(ECO_START_DIR)

# Read the three corners and release 1.1's final database
set corners {SS TT FF}
define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $start_dir/final.odb
set_thread_count $threads
set_wire_parasitics
set_flow_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find one register by the signal that it holds
# Synthesis names every register bit after its signal and type, and the
# database escapes the hierarchy separators and brackets of those names.
proc find_register {signal} {
  global block
  set prefix "[string map {/ \\/ [ \\[ ] \\]} $signal]\$"
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers hold $signal"
  }
  return [lindex $found 0]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

# Find the read-data, address, handshake and reset registers and the slot flags
set read_data {}
foreach bit {8 9 10 11 12} {
  dict set read_data $bit [find_register "axi_rdata\[$bit\]"]
}
set address_n {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  dict set address_n $bit [pin_net [find_register "u_regs/read_addr\[$bit\]"] QN]
}
set arready_n [pin_net [find_register axi_arready] QN]
set ctrl_reset_n [pin_net [find_register ctrl_reset] QN]
set core_reset_n [pin_net [find_register core_reset] QN]
set ctrl_core_reset_n [pin_net [find_register u_regs/ctrl_core_reset] QN]
set pending_n [pin_net [find_register u_regs/ctx_pending] QN]
set slot_full {}
foreach slot {0 1 2 3} {
  dict set slot_full $slot [find_register u_slot$slot/full]
}
dict for {bit inst} $read_data {
  puts "eco: read data bit $bit is [$inst getName], D on [[pin_net $inst D] getName]"
}
dict for {slot inst} $slot_full {
  puts "eco: slot $slot flag is [$inst getName] at [$inst getLocation]"
}

# Record every cell and net before the change
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
# Start incremental routing from the saved guides
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock M5-$clock_max_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer 0.25
global_route -start_incremental

# Take out the fill
# The fill sites are the free sites next to the read-data register and the
# flags. The finish stage fills every gap again, and the fill is named by row
# and site, so only the fill under the new cells changes.
remove_fillers

# Add one cell, placed at the centre of the given cells
set added {}
proc add_cell {name master_name inputs output near} {
  global block added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out_net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm [lindex $output 0]] connect $out_net
  set x 0
  set y 0
  foreach other $near {
    lassign [$other getLocation] other_x other_y
    incr x $other_x
    incr y $other_y
  }
  $inst setLocation [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $out_net
}
proc inst_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driver"
}

# Decode STATE (word 3) and ID (word 0) from the read address register
# The register's outputs are inverted, so an AND of them is a test for zero.
set bit_nets {}
foreach bit {9 8 7 6 5 4 3 2 1 0} {
  lappend bit_nets [dict get $address_n $bit]
}
set address_registers [lmap net $bit_nets {inst_of $net}]
set upper_a [add_cell eco_address_upper_a AND4x1_ASAP7_75t_R \
  [list A [dict get $address_n 9] B [dict get $address_n 8] C [dict get $address_n 7] D [dict get $address_n 6]] Y $address_registers]
set upper [add_cell eco_address_upper AND5x1_ASAP7_75t_R \
  [list A $upper_a B [dict get $address_n 5] C [dict get $address_n 4] D [dict get $address_n 3] E [dict get $address_n 2]] Y $address_registers]
set low_state [add_cell eco_address_low_state NOR2x1_ASAP7_75t_R \
  [list A [dict get $address_n 1] B [dict get $address_n 0]] Y $address_registers]
set low_id [add_cell eco_address_low_id AND2x2_ASAP7_75t_R \
  [list A [dict get $address_n 1] B [dict get $address_n 0]] Y $address_registers]

# Load a register value only where the RTL does
# The read-data register takes the selected value when the address handshake
# completes, unless the control reset is asserted or a readback is refused. A
# refusal with STATE or ID selected needs the core in reset and a readback
# pending, so the load term is arready and not ctrl_reset and not that case.
set read_data_registers [dict values $read_data]
set control_registers [list [inst_of $arready_n] [inst_of $ctrl_reset_n] [inst_of $pending_n]]
set refuse_n [add_cell eco_refuse_n AO21x1_ASAP7_75t_R \
  [list A1 $ctrl_core_reset_n A2 $core_reset_n B $pending_n] Y $control_registers]
set keep_n [add_cell eco_keep_n NAND2x1_ASAP7_75t_R \
  [list A $ctrl_reset_n B $refuse_n] Y $control_registers]
set load [add_cell eco_load NOR2x1_ASAP7_75t_R \
  [list A $arready_n B $keep_n] Y $read_data_registers]
set load_state [add_cell eco_load_state AND3x1_ASAP7_75t_R \
  [list A $load B $upper C $low_state] Y $read_data_registers]
set load_id_n [add_cell eco_load_id_n NAND3x1_ASAP7_75t_R \
  [list A $load B $upper C $low_id] Y $read_data_registers]
set load_id [add_cell eco_load_id INVx1_ASAP7_75t_R \
  [list A $load_id_n] Y $read_data_registers]

# Drive each slot flag from beside its register
set full {}
dict for {slot inst} $slot_full {
  dict set full $slot [add_cell eco_slot_full_$slot INVx3_ASAP7_75t_R \
    [list A [pin_net $inst QN]] Y [list $inst]]
}

# Put the new terms ahead of each read-data register
# Bits 12:9 are SLOT_FULL when STATE is read. ID now reads version 2, so bit 9
# is set and bit 8 cleared when ID is read.
proc feed_register {inst name master_name inputs} {
  set iterm [$inst findITerm D]
  set old_net [$iterm getNet]
  $iterm disconnect
  set terms {}
  foreach {pin net} $inputs {
    lappend terms $pin [expr {$net eq "OLD" ? $old_net : $net}]
  }
  set out_net [add_cell $name $master_name $terms Y [list $inst]]
  $iterm connect $out_net
}
foreach slot {1 2 3} {
  set bit [expr {9 + $slot}]
  feed_register [dict get $read_data $bit] eco_read_data_$bit AO21x1_ASAP7_75t_R \
    [list A1 $load_state A2 [dict get $full $slot] B OLD]
}
feed_register [dict get $read_data 9] eco_read_data_9 AO211x2_ASAP7_75t_R \
  [list A1 $load_state A2 [dict get $full 0] B OLD C $load_id]
feed_register [dict get $read_data 8] eco_read_data_8 AND2x2_ASAP7_75t_R \
  [list A OLD B $load_id_n]
connect_supplies
puts "eco: [llength $added] cells added"

# Find the clock wires on M1 to M3 near the change
# The router rips up a clock wire that runs over the pins of a new cell, so
# the new cells are kept out of the rows under those wires. Each box covers a
# wire and one site on either side of it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc clock_wire_boxes {} {
  global block site_width row_height
  set boxes {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set layer ""
    set last ""
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $layer in {M1 M2 M3}} {
          lassign $last x0 y0
          lassign $point x1 y1
          lappend boxes [list [expr {min($x0, $x1) - $site_width}] [expr {min($y0, $y1) - $row_height / 2}] \
            [expr {max($x0, $x1) + $site_width}] [expr {max($y0, $y1) + $row_height / 2}]]
        }
        set last $point
      } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [[$via getTopLayer] getName]
      }
    }
  }
  return $boxes
}
set clock_boxes [clock_wire_boxes]
puts "eco: [llength $clock_boxes] clock wire segments on M1 to M3"

# Legalize the new cells with every other cell locked
# Only the new cells may move, and not under a clock wire. Locked cells go
# back to PLACED afterwards, so that later stages treat them as before.
proc legalize_new_cells {} {
  global block cells_before clock_boxes
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set near 15000
  set targets {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend targets [$inst getLocation]
    }
  }
  set blockages {}
  foreach box $clock_boxes {
    lassign $box x0 y0 x1 y1
    foreach target $targets {
      lassign $target x y
      if {$x > $x0 - $near && $x < $x1 + $near && $y > $y0 - $near && $y < $y1 + $near} {
        lappend blockages [odb::dbBlockage_create $block {*}$box]
        break
      }
    }
  }
  puts "eco: [llength $blockages] clock wire segments kept clear of new cells"
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells

# Time the new cells on placement estimates
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the new nets for slew, with every other cell and net held
# Repair may only touch what the change added. The hold is taken off again
# before the database is written.
set held 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: $held cells held for repair"
repair_design
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
legalize_new_cells
estimate_parasitics -placement

# Find the worst path through given pins
# Each search frees the paths of the one before, so each slack is read at once.
proc path_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    error "eco: no path for $args"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Delay the new paths into the read-data register for hold at FF
# The control clock reaches the read-data register later than the core clock
# reaches the flags, and the handshake register sits beside it, so the new
# terms arrive early at FF. Hold buffers go in front of the register's D pin,
# where they also delay the old paths, whose setup slack is several hundred ps.
# The margin of 25 ps on placement estimates covers the difference from
# extracted wires.
set hold_margin 25.0
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers 0
proc new_path_hold {bit} {
  global read_data
  set d_pin [get_pins -of_objects [get_cells [[dict get $read_data $bit] getName]] -filter "name == D"]
  set output [get_pins eco_read_data_$bit/Y]
  return [lindex [path_slack -path_delay min -corner FF -through $output -to $d_pin] 0]
}
set buffer_delay 12.0
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  dict for {bit inst} $read_data {
    set slack [new_path_hold $bit]
    puts [format "eco: hold round %d, read data bit %d new-path hold at FF %.1f ps" $round $bit $slack]
    if {$slack < $hold_margin} {
      dict set short $bit [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
    }
  }
  if {![dict size $short]} break

  # Insert each bit's estimated number of buffers, then time again
  dict for {bit count} $short {
    set d_pin [get_pins -of_objects [get_cells [[dict get $read_data $bit] getName]] -filter "name == D"]
    for {set index 0} {$index < $count} {incr index} {
      incr hold_buffers
      insert_buffer -buffer_cell $hold_buffer -load_pins [list $d_pin] \
        -buffer_name eco_hold_${bit}_$hold_buffers -net_name eco_hold_${bit}_${hold_buffers}_out
    }
  }
  legalize_new_cells
  estimate_parasitics -placement
}
if {[dict size $short]} {
  error "eco: the new paths still miss the hold margin after three rounds"
}
puts "eco: $hold_buffers hold buffers on the new paths"

# Check that no cell of release 1.1 moved or changed
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend new_cells $inst
    continue
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco: $name moved or changed"
  }
}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} {
    error "eco: $name was removed"
  }
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: added %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "eco: [llength $new_cells] cells added, none moved or removed"
set channel [open $build_dir/eco_cells.txt w]
foreach inst $new_cells {
  puts $channel [$inst getName]
}
close $channel

# Report the new paths at SS and FF
foreach corner {SS FF} {
  foreach inst $new_cells {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set setup [path_slack -path_delay max -corner $corner -through $output]
    set hold [path_slack -path_delay min -corner $corner -through $output]
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps (%s)" $corner [$inst getName] \
      [lindex $setup 0] [lindex $hold 0] [lindex $hold 1]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Remove the wires of every net whose pins changed
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set cleared 0
set channel [open $build_dir/eco_nets.txt w]
dict for {name net} $touched {
  puts $channel $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $channel
puts "eco: [dict size $touched] nets to route, $cleared of them lose their wires"

# Route the touched nets globally
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
write_db $build_dir/eco_placed.odb
