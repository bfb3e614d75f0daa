# Repair after detailed routing

source flow/platform.tcl

# Read the slow, typical and fast corners
set corners {SS TT FF}
define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/routed.odb
set_thread_count $threads
set_wire_parasitics
set_flow_dont_use
set block [ord::get_db_block]

# Set the router's wires aside
# Extraction rewrites every wire it reads into one ordered path and drops the
# router's patch rectangles. On such wires the router's first pass reported
# close to a million violations. Each net therefore gets a copy for extraction,
# and the untouched nets get their own wires back before routing.
set router_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  $wire detach
  [odb::dbWire_create $net] append $wire
  dict set router_wires [$net getName] $wire
}
puts "eco: [dict size $router_wires] routed nets set aside before extraction"

# Extract the routed wires
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
proc extract_routed {path} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $path
  foreach corner $corners {
    read_spef -corner $corner $path
  }
}

# Start incremental routing from the router's saved guides
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock M5-$clock_max_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer 0.25
global_route -start_incremental

# Extract and mark the routed wires as the parasitics source
# With the global-route estimate as the source, repair stops on the read SPEF
# with EST-0104 (inconsistent parasitics state).
extract_routed $build_dir/routed.spef
est::set_parasitics_src detailed_routing

# Read the constraints on the extracted clock tree
# Port budgets count from the registers' mean clock arrival, so the SDC is read
# only once the tree has its extracted delays.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_ram_hold_margin
report_stage_slack "eco: extracted" $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record every cell and the pins of every net before repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Check the routed placement
# This also sets up the detailed placer, without which repair_tie_fanout stops
# with a floating-point exception in legalCellPos.
check_placement

# Hold each RAM within the skew limit on the extracted tree
# The tree stage pads the RAMs on placement estimates, which put u_unit1's RAM
# 33 ps later than it routed, so that RAM came out 93.2 ps ahead of the latest
# register at SS (limit 80). A RAM more than 70 ps ahead of the latest register
# at SS gets a BUFx4 at its clock pin, one a round, and the hold repair below
# sees the later RAM clocks.
proc ss_latencies {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] core_clk] {
    dict set found $pin [expr {[dict get $corners SS] * 1e12}]
  }
  return $found
}
set ram_lead 70
set ram_pads 0
for {set round 0} {$round < 4} {incr round} {
  set latencies [ss_latencies]
  set latest 0
  set rams {}
  dict for {pin time} $latencies {
    if {[string match *u_macro/clk [get_full_name $pin]]} {
      dict set rams $pin $time
    } else {
      set latest [expr {max($latest, $time)}]
    }
  }
  set added 0
  dict for {pin time} $rams {
    if {$time >= $latest - $ram_lead} continue
    incr ram_pads
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name eco_ram_clock_$ram_pads -net_name eco_ram_clock_net_$ram_pads
    puts [format "eco: %s clock at %.1f ps, %.1f ps ahead, padded" [get_full_name $pin] $time [expr {$latest - $time}]]
    incr added
  }
  set earliest [tcl::mathfunc::min {*}[dict values $rams]]
  puts [format "eco: RAM round %d, latest register %.1f ps, earliest RAM %.1f ps at SS, %d RAM clock pads added" \
    $round $latest $earliest $added]
  if {!$added} break
}

# Bring the register clock pins within the clock-pin slew limit at TT
# The router gives the tree's leaf nets the signal layers. Where the tree
# builder leaves a leaf buffer on the other side of a RAM from its registers,
# the leaf's wire runs round the RAM on M3 and M4, and the registers at its end
# see edges of about 100 ps at TT against sign-off's limit of 60 ps. Each net
# with a register or RAM clock pin over 50 ps at TT on the extracted wires has
# its buffer moved to the centre of its loads where that brings the farthest
# load closer; otherwise its slow pins get a BUFx4 at their centre. The moved
# or added cell is legalized and its nets are routed again below, and the
# repair that follows times the new clock arrivals.
proc tt_clock_slews {} {
  set scene [list [sta::find_scene TT]]
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew 0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 3])}]
    }
    dict set found $pin $slew
  }
  return $found
}
proc report_tt_clock_slew {label} {
  set worst 0
  set worst_pin ""
  set over 0
  dict for {pin slew} [tt_clock_slews] {
    if {$slew > 60} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: clock-pin slew at TT at most %.1f ps (%s), %d pins over 60 ps" $label $worst $worst_pin $over]
}
proc load_box {iterms} {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}
proc farthest {x y iterms} {
  set far 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] lx ly
    set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
  }
  return $far
}
report_tt_clock_slew "eco: extracted"
set slow_nets {}
dict for {pin slew} [tt_clock_slews] {
  if {$slew <= 50} continue
  dict lappend slow_nets [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  puts [format "eco: %s at %.1f ps at TT" [get_full_name $pin] $slew]
}
set clock_slew_pads 0
dict for {name slow} $slow_nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set moved 0
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lassign [load_box $loads] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lassign [$driver getLocation] dx dy
    if {[farthest $x $y $loads] < [farthest $dx $dy $loads]} {
      $driver setLocation $x $y
      set moved 1
      puts [format "eco: %s moved %.1f um to the centre of the %d loads of %s" [$driver getName] \
        [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}] [llength $loads] $name]
    }
  }
  if {!$moved} {
    incr clock_slew_pads
    set iterms {}
    foreach pin $slow {
      lappend iterms [sta::sta_to_db_pin $pin]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $slow \
      -buffer_name eco_clock_slew_$clock_slew_pads -net_name eco_clock_slew_net_$clock_slew_pads
    lassign [load_box $iterms] x0 y0 x1 y1
    [$block findInst eco_clock_slew_$clock_slew_pads] setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    puts "eco: [llength $slow] clock pins of $name get eco_clock_slew_$clock_slew_pads"
  }
}
puts "eco: [dict size $slow_nets] clock nets over 50 ps at TT, $clock_slew_pads buffered"

# Give every load of the tie-low cell its own tie
# Synthesis maps a single tie-low cell for the whole design. Its net to the 103
# constant loads (cost bits 15:13 and a few flops) reaches 351 ps of slew.
repair_tie_fanout */TIELOx1_ASAP7_75t_R/L

# Upsize the drivers of nets over the slew limit
# repair_design is left out. On the guides that detailed routing saved, it stops
# with RSZ-0074 (a net's route reaches 1 of its pins). Once the tie net is split,
# the misses are a few buffer inputs at the end of long wires, so each driver
# takes the next drive strength of its own family and threshold.
proc next_drive {master} {
  global dont_use_cells flow_dont_use
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> family drive suffix vt]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {![regexp "^${family}x(\\d+)f?_ASAP7_75t_${vt}\$" $name -> candidate]} continue
    if {$candidate <= $drive || $candidate >= $best_drive} continue
    set banned 0
    foreach pattern [concat $dont_use_cells $flow_dont_use] {
      if {[string match $pattern $name]} { set banned 1 }
    }
    if {!$banned} {
      set best $name
      set best_drive $candidate
    }
  }
  return $best
}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set slew_report [utl::teeStringEnd]
  set drivers {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_name $cell] $cell
    }
  }
  if {![dict size $drivers]} break
  # Keep the cell objects, because a flop's name holds brackets that a
  # lookup by name reads as a bus index
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    set larger [next_drive $master]
    if {$larger eq ""} {
      puts "eco: no larger drive for $name ($master)"
      continue
    }
    replace_cell $cell $larger
    incr upsized
  }
}
puts "eco: $upsized drivers upsized for slew"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair setup at SS and hold at every corner
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

# Buffer the hold endpoints that repair leaves behind
# repair_timing -hold stops with endpoints short of the margin (RSZ-0064), and
# each of those gets a buffer ahead of its load pin. So does every endpoint of an
# input port under 20 ps, because with 10 ps sign-off read an engine input 1.5 ps
# short once the block was routed again. A margin of 20 ps for the whole block
# held 9,045 endpoints and did not finish in 30 minutes.
set hold_buffer BUFx2_ASAP7_75t_R
set leftover_count 0
foreach round {1 2} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 20 -group_path_count 5000 -endpoint_path_count 1] {
    set from_port [expr {[string first / [get_full_name [get_property $path startpoint]]] < 0}]
    if {$from_port || [get_property $path slack] < 10} {
      lappend endpoints [get_property $path endpoint]
    }
  }
  set pins {}
  foreach pin [lsort -unique $endpoints] {
    set setup [get_property $pin slack_max]
    if {[string first / [get_full_name $pin]] >= 0 && (![string is double -strict $setup] || $setup >= 40)} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} break

  # Insert only after the search, which each insertion invalidates
  foreach pin $pins {
    incr leftover_count
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
      -buffer_name eco_hold_$leftover_count -net_name eco_hold_net_$leftover_count
  }
  repair_timing -hold -hold_margin 10
  puts "eco: hold round $round, $leftover_count endpoints buffered so far"
}
report_stage_slack "eco: repaired" $corners

# Legalize with the unchanged cells locked
# Only new and resized cells may move. Locked cells go back to PLACED afterwards,
# so that later stages treat them as before.
connect_supplies
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed or moved
# These are the nets on every new, resized, moved or turned cell, and every net
# that is new or has other pins than before (split nets, tie nets).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}

# Give the untouched nets their own wires back
set kept 0
dict for {name wire} $router_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $changed $name]} {
    odb::dbWire_destroy $wire
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  incr kept
}

# Route again the kept wires that cross a gcell line on a pin of their net
# The router cuts wires at the edges of its work regions, which lie on gcell
# lines, and stops with DRT-1231 when a region holds a wire end on a pin but not
# that pin's access point. A kept wire that runs along a pin across a gcell line
# leaves such an end once a later pass puts a region edge on that line.
set grid [$block getGCellGrid]
set x_lines [$grid getGridX]
set y_lines [$grid getGridY]
proc line_between {lines low high} {
  set index [lsearch -sorted -integer -bisect $lines $high]
  return [expr {$index >= 0 && [lindex $lines $index] >= $low}]
}
proc crosses_line {box} {
  global x_lines y_lines
  lassign $box x_min y_min x_max y_max
  expr {($x_min < $x_max && [line_between $x_lines $x_min $x_max]) || ($y_min < $y_max && [line_between $y_lines $y_min $y_max])}
}
set decoder [odb::dbWireDecoder]
set crossing 0
foreach name [dict keys $router_wires] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $changed $name]} continue

  # Collect the pin shapes that reach over a gcell line
  set pin_shapes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {[crosses_line $box]} {
        lappend pin_shapes [list [$layer getName] $box "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        if {[crosses_line $box]} {
          lappend pin_shapes [list [[$pin_box getTechLayer] getName] $box [$bterm getName]]
        }
      }
    }
  }
  if {![llength $pin_shapes]} continue

  # Decode the wire into centre lines and via points per layer
  set pieces {}
  set layer ""
  set last ""
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last eq ""} {
        set last $point
      }
      dict lappend pieces $layer [concat $last $point]
      set last $point
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] && $last ne ""} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      dict lappend pieces [[$via getBottomLayer] getName] [concat $last $last]
      set layer [[$via getTopLayer] getName]
      dict lappend pieces $layer [concat $last $last]
    }
  }

  # Check the extent of the wire over each of those pin shapes
  foreach pin_shape $pin_shapes {
    lassign $pin_shape layer box pin
    if {![dict exists $pieces $layer]} continue
    lassign $box pin_x0 pin_y0 pin_x1 pin_y1
    set extent {}
    foreach piece [dict get $pieces $layer] {
      lassign $piece x0 y0 x1 y1
      set overlap [list [expr {max(min($x0, $x1), $pin_x0)}] [expr {max(min($y0, $y1), $pin_y0)}] \
        [expr {min(max($x0, $x1), $pin_x1)}] [expr {min(max($y0, $y1), $pin_y1)}]]
      if {[lindex $overlap 0] > [lindex $overlap 2] || [lindex $overlap 1] > [lindex $overlap 3]} continue
      if {![llength $extent]} {
        set extent $overlap
      } else {
        set extent [list [expr {min([lindex $extent 0], [lindex $overlap 0])}] [expr {min([lindex $extent 1], [lindex $overlap 1])}] \
          [expr {max([lindex $extent 2], [lindex $overlap 2])}] [expr {max([lindex $extent 3], [lindex $overlap 3])}]]
      }
    }
    if {[llength $extent] && [crosses_line $extent]} {
      puts "  $name crosses a gcell line on $pin ($layer $extent)"
      dict set changed $name 1
      incr crossing
      incr kept -1
      break
    }
  }
}
puts "eco: $crossing kept wires cross a gcell line on a pin and are routed again"

# Remove the wires of the changed nets
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $locked] cells held in place, [dict size $changed] nets to route, $kept nets keep their wires"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
write_db $build_dir/eco_placed.odb

# Route in detail in a session of its own
# The router keeps its own copy of the design for the whole session, so wires
# removed after a failed attempt would still be seen. Each attempt therefore
# runs in a new process on eco_placed.odb, removes the wires of the nets it is
# given (every wire for a full route), and writes eco.odb and eco.spef only when
# the router ends with no violation. The attempt's log is returned.
proc route_attempt {name clear} {
  global build_dir
  set script $build_dir/eco_route_$name.tcl
  file mkdir $build_dir/logs
  set log $build_dir/logs/eco_route_$name.log
  set channel [open $script w]
  puts $channel "set clear [list $clear]"
  puts $channel {
    source flow/platform.tcl
    read_db $build_dir/eco_placed.odb
    set_thread_count $threads
    set block [ord::get_db_block]
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {$clear eq "all" || [$net getName] in $clear} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: route attempt clears the wires of $cleared nets"
    set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock M5-$clock_max_layer
    if {[catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]} {
      puts "eco: route attempt failed: $message"
      exit 1
    }
    set violations [drt::detailed_route_num_drvs]
    puts "eco: route attempt left $violations violations"
    if {$violations != 0} {
      exit 1
    }
    write_db $build_dir/eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    puts "eco: route attempt clean"
  }
  close $channel
  if {[catch {exec openroad -no_init -exit $script |& tee $log >@ stdout} message]} {
    puts "eco: route attempt $name ended with: [string range $message 0 200]"
  }
  if {![file exists $log]} {
    error "eco: route attempt $name wrote no log"
  }
  set channel [open $log r]
  set text [read $channel]
  close $channel
  return $text
}

# Route the changed nets on the kept wires
# Should the router still stop with DRT-1231 on a pin of an untouched net, that
# net loses its wire as well and the route runs once more, before the stage
# falls back to routing the whole block again. The gcell line check above covers
# only wire centre lines and via points over the pin shapes.
file delete -force $build_dir/eco.odb $build_dir/eco.spef
set clear {}
set path ""
foreach attempt {incremental incremental_retry} {
  set text [route_attempt $attempt $clear]
  if {[string match "*eco: route attempt clean*" $text]} {
    set path $attempt
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]} break
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} break
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net isSpecial]} break
  lappend clear [$net getName]
  puts "eco: DRT-1231 on $inst_name/$pin_name, net [$net getName] loses its wire too"
}

# Route the whole block again from the guides
if {$path eq ""} {
  puts "eco: incremental route did not end clean, routing the whole block again"
  set text [route_attempt full all]
  if {![string match "*eco: route attempt clean*" $text]} {
    error "eco: the full route did not end clean"
  }
  set path full
}
puts "eco: path taken: $path"
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco.spef
}

# Time the final wires
report_stage_slack "eco: rerouted" $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tt_clock_slew "eco: rerouted"
