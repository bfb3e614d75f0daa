# Floorplan

source flow/platform.tcl
source flow/pin_order.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libs SS
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints $flow_sdc
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# Snap a length to a grid, up or down
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Size the core for the starting utilization, near square
set utilization 0.53
set site_width 0.054
set row_height 0.27
set core_margin 2.16
set middle_band 14.0
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# Leave room for two RAM rows and the band between them
# Heights go in steps of 2.16 um, a multiple of the row height and the M4 pitch,
# so that RAM pins meet M4 tracks. Widths go in steps of 0.432 um, a multiple of
# the site width and the M5 pitch.
set core_height [expr {max($core_side, 2 * $macro_height + $middle_band)}]
set core_height [snap_up $core_height 2.16]
set core_width [snap_up [expr {($cell_area + $macro_area) / $utilization / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Split the width into bands
# Five RAM columns leave two unit bands and the two channels of the centre band,
# each at least 12 um wide beside a pin edge. The channels hold the shared units,
# whose share of the logic is taken from their share of the registers, since
# mapping keeps only the registers' names.
set flops 0
set shared_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    incr flops
    if {[regexp {^u_(actx|fctx|sched|regs|clk_rst)\\/} [$inst getName]]} {
      incr shared_flops
    }
  }
}
set shared_area [expr {$flops ? $cell_area * $shared_flops / $flops : 0.0}]
set free_width [expr {$core_width - 5 * $macro_width}]
set channel [expr {max(12.0, $shared_area / $utilization / (2 * $core_height))}]
set unit_band [expr {($free_width - 2 * $channel) / 2}]
puts [format "floorplan: unit bands %.2f um, centre channels %.2f um, shared logic %.0f um2 (%d of %d registers)" \
  $unit_band $channel $shared_area $shared_flops $flops]

set core_x $core_margin
set column_x [dict create \
  west_ram $core_x \
  west_slot [expr {$core_x + $macro_width + $unit_band}] \
  centre [expr {$core_x + 2 * $macro_width + $unit_band + $channel}] \
  east_slot [expr {$core_x + 3 * $macro_width + $unit_band + 2 * $channel}] \
  east_ram [expr {$core_x + $core_width - $macro_width}]]

# Place the RAM rows with the band between them at mid height
set margin [expr {($core_height - 2 * $macro_height - $middle_band) / 2}]
set south_y [snap_down [expr {$core_margin + $margin}] 2.16]
set north_y [snap_up [expr {$core_margin + $core_height - $margin - $macro_height}] 2.16]

# Place the RAMs: column, row and the side that their pins face
# MY mirrors the LEF, whose pins are on the west edge, so that the pins face east.
# In the centre band A faces west and S east, so each channel takes one RAM's pins.
set ram_places {
  u_unit0/u_work_ram/u_macro   west_ram  south east
  u_unit1/u_work_ram/u_macro   west_ram  north east
  u_slot3/u_slot_ram/u_macro   west_slot south west
  u_slot0/u_slot_ram/u_macro   west_slot north west
  u_actx/u_actx_ram/u_macro    centre    south west
  u_fctx/u_snapshot_ram/u_macro centre   north east
  u_slot2/u_slot_ram/u_macro   east_slot south east
  u_slot1/u_slot_ram/u_macro   east_slot north east
  u_unit3/u_work_ram/u_macro   east_ram  south west
  u_unit2/u_work_ram/u_macro   east_ram  north west
}
foreach {name column row facing} $ram_places {
  set inst [$block findInst [string map {/ \\/} $name]]
  if {$inst eq "NULL"} {
    error "floorplan: no RAM instance $name"
  }
  set x [snap_down [dict get $column_x $column] $site_width]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-30s at %7.3f %7.3f %s, pins facing %s" $name $x $y $orientation $facing]
}
if {[llength $macros] != [llength $ram_places] / 4} {
  error "floorplan: [llength $macros] macros in the netlist, [expr {[llength $ram_places] / 4}] placed"
}

# Cut rows around the RAMs and insert taps
# The halo keeps cells off the RAM edges and leaves pin access free.
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Reserve room for hold buffers beside every RAM pin edge
# The strips take cells at half density, so that the hold repair can place about five
# buffers on each RAM input close to its pin.
set hold_strip 6.0
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation eq "MY"} {
    set x1 [expr {[$box xMax] + round($halo * $dbu)}]
    set x2 [expr {$x1 + round($hold_strip * $dbu)}]
  } else {
    set x2 [expr {[$box xMin] - round($halo * $dbu)}]
    set x1 [expr {$x2 - round($hold_strip * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setMaxDensity 50
}

# Keep the placer out of gaps narrower than 5 um
# Such gaps lie between a RAM and the core edge or another RAM. Cells there can only
# be reached through the RAM's halo and block its channel.
set narrow [expr {round(5.0 * $dbu)}]
set core [$block getCoreArea]
set soft 0
foreach inst $macros {
  set box [$inst getBBox]
  set sides [list \
    [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]] \
    [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]] \
    [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] \
    [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]]
  foreach side $sides {
    lassign $side x1 y1 x2 y2
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst} continue
      if {[$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
        if {$x2 - $x1 > $y2 - $y1} {
          if {[$other_box xMin] >= [$box xMax]} { set x2 [$other_box xMin] } else { set x1 [$other_box xMax] }
        } else {
          if {[$other_box yMin] >= [$box yMax]} { set y2 [$other_box yMin] } else { set y1 [$other_box yMax] }
        }
      }
    }
    set gap [expr {min($x2 - $x1, $y2 - $y1)}]
    if {$gap > 0 && $gap < $narrow} {
      set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
      $blockage setSoft
      incr soft
    }
  }
}
puts "floorplan: $soft soft blockages in gaps under 5 um"

# Place the pins in the order of the pin order file
set tracks [dict create]
foreach layer {M4 M5 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    dict set tracks $layer [list [lindex [$grid getGridPatternY 0] 0] [lindex [$grid getGridPatternY 0] 2]]
  } else {
    dict set tracks $layer [list [lindex [$grid getGridPatternX 0] 0] [lindex [$grid getGridPatternX 0] 2]]
  }
}

# List the ports of a section in order: names, then bit index
proc section_ports {block names} {
  set ports {}
  foreach pattern $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set base [regsub {\[\d+\]$} $name ""]
      if {[string match $pattern $base]} {
        set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
        lappend found [list $base $index $name]
      }
    }
    if {![llength $found]} {
      error "pin order: $pattern names no port"
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

set pin_depth 0.5
set placed [dict create]
dict for {edge sections} $pin_order {
  foreach section $sections {
    lassign $section from to layers names
    set ports [section_ports $block $names]
    set vertical [expr {$edge in {west east}}]
    set start [expr {($vertical ? [$core yMin] : [$core xMin]) + $from * ($vertical ? $core_height : $core_width) * $dbu}]
    set length [expr {($to - $from) * ($vertical ? $core_height : $core_width) * $dbu}]
    set count [llength $ports]
    set index 0
    foreach port $ports {
      if {[dict exists $placed $port]} {
        error "pin order: $port is named twice"
      }
      set along [expr {$count == 1 ? $start + $length / 2 : $start + ($index + 0.5) * $length / $count}]

      # Take the layers in turn, but keep M4 off the RAM edges that it cannot cross
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      if {$layer eq "M4"} {
        foreach inst $macros {
          set box [$inst getBBox]
          if {$along > [$box yMin] - $halo * $dbu && $along < [$box yMax] + $halo * $dbu &&
              (($edge eq "west" && [$box xMin] < [$core xMin] + $macro_width * $dbu) ||
               ($edge eq "east" && [$box xMax] > [$core xMax] - $macro_width * $dbu))} {
            set layer M6
          }
        }
      }
      lassign [dict get $tracks $layer] offset pitch
      set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
      set width [[[ord::get_db_tech] findLayer $layer] getWidth]
      set width [expr {double($width) / $dbu}]
      set along [expr {double($along) / $dbu}]
      switch $edge {
        west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
        east  { set location [list [expr {$die_width - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
        north { set location [list $along [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
      dict set placed $port $edge
      incr index
    }
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pin order: no place for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}
puts "floorplan: [dict size $placed] pins placed"

# Report and save
report_design_area
write_db $build_dir/floorplan.odb
