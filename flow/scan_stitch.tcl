# Scan stitching

source flow/platform.tcl
read_checkpoint $build_dir/global.odb SS

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follow a net through buffers and inverters to the flops that it feeds
proc flops_fed_by {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_fed_by [$output getNet]]
        }
      }
    }
  }
  return $flops
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Keep each synchronizer's two stages together, first stage ahead
# Its first stage must feed the second stage alone, so a chain never leaves from it.
set second_of [dict create]
set is_second [dict create]
foreach inst $flops {
  if {[regexp {first_stage} [$inst getName]]} {
    set fed [flops_fed_by [[$inst findITerm QN] getNet]]
    if {[llength $fed] != 1} {
      error "scan: synchronizer stage [$inst getName] feeds [llength $fed] flops"
    }
    dict set second_of $inst [lindex $fed 0]
    dict set is_second [lindex $fed 0] 1
  }
}

# Each item is one flop or one synchronizer, placed at its first flop
set items {}
foreach inst $flops {
  if {[dict exists $is_second $inst]} continue
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  lassign [$inst getLocation] x y
  lappend items [list $x $y $members]
}

# Cut the die into vertical strips of equal flop count, one chain each
set chains $scan_chains
set total [llength $flops]
set items [lsort -integer -index 0 $items]
set strips [lrepeat $chains {}]
set count 0
foreach item $items {
  set chain [expr {min($chains - 1, $count * $chains / $total)}]
  lset strips $chain [concat [lindex $strips $chain] [list $item]]
  incr count [llength [lindex $item 2]]
}

# Order a strip: south along its west half, north along its east half, in bands of
# ten rows that alternate direction, so that every hop stays short
set band [expr {round(2.7 * $dbu)}]
proc order_half {items band going_south} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {$going_south ? -($y / $band) : $y / $band}]
    set across [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $across $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set chain_flops {}
foreach strip $strips {
  set xs [lsort -integer [lmap item $strip {lindex $item 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach item $strip {
    if {[lindex $item 0] < $middle} { lappend west $item } else { lappend east $item }
  }
  set ordered [concat [order_half $west $band 1] [order_half $east $band 0]]
  set members {}
  foreach item $ordered {
    lappend members {*}[lindex $item 2]
  }
  lappend chain_flops $members
}

# Free a scan output from the constant that drives it until now
proc free_port {net} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set source ""
    set loads 0
    foreach pin [$driver getITerms] {
      if {[$pin getNet] eq "NULL"} continue
      if {[$pin isInputSignal]} {
        set source [$pin getNet]
      } elseif {[$pin isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $driver
    }
    if {$source ne "" && [llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
      odb::dbNet_destroy $source
    }
  }
  odb::dbNet_destroy $net
}

# Stitch scan_in[i], the flops in order, and scan_out[i]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set constant [$scan_out getNet]
  $scan_out disconnect
  free_port $constant

  set previous $scan_in
  foreach inst [lindex $chain_flops $chain] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  $scan_out connect $previous
  lappend lengths [llength [lindex $chain_flops $chain]]
}
puts "scan: $total flops in $chains chains of [join $lengths {, }] flops"

# Check the chains against the constraints
check_constraints
write_db $build_dir/stitched.odb
