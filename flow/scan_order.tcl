# Scan chain order by clock tree

source flow/platform.tcl
read_checkpoint $build_dir/cts.odb SS

set block [ord::get_db_block]

# Find the driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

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

# Follow a scan net back through buffers to the flop or port behind it
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set total [llength $flops]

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

# Map the tree from the clock port down
# Buffers and clock gates are branch points, since every gate passes the clock in
# shift mode. The RAM clock pins and any other sinks take no part in the order.
set root [[$block findBTerm clk] getNet]
set parent_of [dict create $root ""]
set sinks_of [dict create]
set children_of [dict create]
set on_tree 0
set other_sinks 0
set nets {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend nets $net
  dict set sinks_of $net {}
  dict set children_of $net {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      incr on_tree
      if {![dict exists $is_second $inst]} {
        dict lappend sinks_of $net $inst
      }
    } elseif {[regexp {^(BUF|ICG)} $master] && $pin in {A CLK}} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output eq "NULL" || [dict exists $parent_of $output]} continue
      dict set parent_of $output $net
      dict lappend children_of $net $output
      lappend pending $output
    } else {
      incr other_sinks
    }
  }
}
puts "scan: [dict size $sinks_of] clock nets, $on_tree of $total scan flops on the tree, $other_sinks other sinks"
if {$on_tree != $total} {
  error "scan: [expr {$total - $on_tree}] scan flops are not reached from the clk port"
}

# Place each subtree at the centroid of its flops, from the leaves up
set centre_of [dict create]
set weight_of [dict create]
foreach net [lreverse $nets] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [dict get $sinks_of $net] {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach child [dict get $children_of $net] {
    set weight [dict get $weight_of $child]
    if {!$weight} continue
    lassign [dict get $centre_of $child] x y
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    incr count $weight
  }
  dict set weight_of $net $count
  dict set centre_of $net [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {0 0}}]
}

# Order one leaf's flops between an entry point and the next branch
# Nearest first, then any stretch is reversed whose reversal shortens the path.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc leaf_path {flops entry toward} {
  set path {}
  set left $flops
  set here $entry
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $left]} {incr i} {
      set gap [distance $here [[lindex $left $i] getLocation]]
      if {$gap < $best_distance} {
        set best $i
        set best_distance $gap
      }
    }
    lappend path [lindex $left $best]
    set here [[lindex $left $best] getLocation]
    set left [lreplace $left $best $best]
  }
  set points [concat [list $entry] [lmap inst $path {$inst getLocation}] [list $toward]]
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [lindex $points [expr {$i - 1}]]
        set first [lindex $points $i]
        set last [lindex $points $j]
        set after [lindex $points [expr {$j + 1}]]
        if {[distance $before $last] + [distance $first $after] < [distance $before $first] + [distance $last $after]} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] [lrange $points [expr {$j + 1}] end]]
          set path [concat [lrange $path 0 [expr {$i - 2}]] [lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]] [lrange $path $j end]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Walk the tree depth first
# A net's own flops count as one branch, so the flops of one leaf buffer stay
# together. The branches of a net are taken nearest first by their centroids, and
# each one ends toward the branch after it.
proc walk {net here toward} {
  global sinks_of children_of centre_of weight_of
  set branches {}
  set flops [dict get $sinks_of $net]
  if {[llength $flops]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend branches [list flops [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]]
  }
  foreach child [dict get $children_of $net] {
    if {[dict get $weight_of $child]} {
      lappend branches [list $child [dict get $centre_of $child]]
    }
  }

  set sequence {}
  set from $here
  while {[llength $branches]} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $branches]} {incr i} {
      set gap [distance $from [lindex $branches $i 1]]
      if {$gap < $best_distance} {
        set best $i
        set best_distance $gap
      }
    }
    lappend sequence [lindex $branches $best]
    set from [lindex $branches $best 1]
    set branches [lreplace $branches $best $best]
  }

  set order {}
  for {set i 0} {$i < [llength $sequence]} {incr i} {
    set branch [lindex $sequence $i 0]
    set target [expr {$i + 1 < [llength $sequence] ? [lindex $sequence $i+1 1] : $toward}]
    if {$branch eq "flops"} {
      set path [leaf_path $flops $here $target]
      lappend order {*}$path
      set here [[lindex $path end] getLocation]
    } else {
      lassign [walk $branch $here $target] below here
      lappend order {*}$below
    }
  }
  return [list $order $here]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port [list [$port_box xMin] [$port_box yMin]]
set order [lindex [walk $root $port $port] 0]

# Find the chain ends at the ports
set chains $scan_chains
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
      break
    }
  }
  lappend heads $net

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tail $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} break
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  lappend tails $tail
}

# Trace a chain back from scan_out through flops, buffers and inverters
proc trace_chain {chain} {
  global block total
  set flops {}
  set inverters 0
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {"scan_in\[$chain\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
    set driver [driver_of $net]
    if {$driver eq "" || [llength $flops] > $total} {
      error "scan: chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      if {[string match INV* $master]} { incr inverters }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: chain $chain passes through [$inst getName] ($master)"
    }
  }
  return [list $flops $inverters]
}

# Trace the chains as stitched
set stitched {}
set stitched_inverters {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain] flops inverters
  lappend stitched $flops
  lappend stitched_inverters $inverters
}
set traced [llength [concat {*}$stitched]]
if {$traced != $total} {
  error "scan: the chains as stitched hold $traced of $total scan flops"
}

# Cut the order into chains of the stitched lengths
# Each chain keeps its length and its inversion, so the shift simulation can still
# take the stitched database as its reference. A synchronizer that would straddle a
# cut waits for the next chain, and the flop behind it takes its place.
set stitched_lengths [lmap flops $stitched {llength $flops}]
set chain_flops {}
set members {}
set waiting {}
set chain 0
foreach inst $order {
  set target [lindex $stitched_lengths $chain]
  set item [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend item [dict get $second_of $inst]
  }
  if {[llength $members] + [llength $item] > $target} {
    lappend waiting {*}$item
    continue
  }
  lappend members {*}$item
  if {[llength $members] == $target} {
    lappend chain_flops $members
    set members $waiting
    set waiting {}
    incr chain
  }
}
lappend members {*}$waiting
if {[llength $members]} {
  lappend chain_flops $members
}
set lengths [lmap flops $chain_flops {llength $flops}]
if {$lengths ne $stitched_lengths} {
  error "scan: the order cuts into chains of [join $lengths {, }] flops, stitched [join $stitched_lengths {, }]"
}

# Measure each chain's hops from port to port
proc location_of {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc hop_length {chain_list} {
  global heads tails
  set sum 0
  set ends 0
  for {set chain 0} {$chain < [llength $chain_list]} {incr chain} {
    set flops [lindex $chain_list $chain]
    set head [driver_of [lindex $heads $chain]]
    set head [expr {$head eq "" ? [lindex [[lindex $heads $chain] getBTerms] 0] : $head}]
    set first [location_of $head]
    set here $first
    foreach inst $flops {
      set there [location_of [$inst findITerm SI]]
      set step [distance $here $there]
      if {$inst eq [lindex $flops 0]} { incr ends $step }
      incr sum $step
      set here [location_of [$inst findITerm QN]]
    }
    set step [distance $here [location_of [lindex $tails $chain]]]
    incr sum $step
    incr ends $step
  }
  return [list $sum $ends]
}

# Sort the links by where the two clock paths part
proc link_groups {chain_list} {
  global parent_of
  set counts [dict create leaf 0 parent 0 higher 0]
  foreach flops $chain_list {
    set previous ""
    foreach inst $flops {
      if {$previous ne ""} {
        set launch [[$previous findITerm CLK] getNet]
        set capture [[$inst findITerm CLK] getNet]
        if {$launch eq $capture} {
          dict incr counts leaf
        } elseif {[dict get $parent_of $launch] eq [dict get $parent_of $capture]} {
          dict incr counts parent
        } else {
          dict incr counts higher
        }
      }
      set previous $inst
    }
  }
  return $counts
}
set dbu [$block getDbUnitsPerMicron]
foreach {label chain_list} [list stitched $stitched ordered $chain_flops] {
  lassign [hop_length $chain_list] sum ends
  set groups [link_groups $chain_list]
  puts [format "scan: %s links: %d on one leaf buffer, %d on sibling leaves, %d apart, %.0f um of hops (%.0f um at the ports)" \
    $label [dict get $groups leaf] [dict get $groups parent] [dict get $groups higher] \
    [expr {$sum / double($dbu)}] [expr {$ends / double($dbu)}]]
}

# Connect each chain again in the new order
# A link that already runs from the right flop keeps its net and any buffer on it.
set released {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $heads $chain]
  set previous_flop ""
  foreach inst [lindex $chain_flops $chain] {
    set si [$inst findITerm SI]
    set wanted [expr {$previous_flop eq "" ? [$block findBTerm "scan_in\[$chain\]"] : $previous_flop}]
    if {[scan_source [$si getNet]] ne $wanted} {
      lappend released [$si getNet]
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set previous_flop $inst
  }
  set tail [lindex $tails $chain]
  if {[$tail getNet] ne $previous} {
    lappend released [$tail getNet]
    $tail disconnect
    $tail connect $previous
  }
}
puts "scan: [llength $released] scan inputs and outputs connected again"

# Remove the buffers left without loads on the old links
set released [lsort -unique $released]
set removed 0
while {[llength $released]} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] drives no load after the reorder"
  }
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend released $input
  incr removed
}
puts "scan: $removed buffers without loads removed"

# Trace the new chains and compare them with the order and the stitched inversion
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain] flops inverters
  if {$flops ne [lindex $chain_flops $chain]} {
    error "scan: chain $chain does not trace in the new order"
  }
  if {($inverters - [lindex $stitched_inverters $chain]) % 2} {
    error "scan: chain $chain changed its inversion"
  }
}
puts "scan: $total flops in $chains chains of [join $lengths {, }] flops, each traced from scan_in to scan_out"

# Check the chains against the constraints
check_constraints
write_db $build_dir/scan_ordered.odb
