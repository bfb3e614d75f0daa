# Scan chain trace

read_db $::env(SCAN_REFERENCE)
set block [ord::get_db_block]

# Count the chains by their scan outputs
set chains 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "chains: the block has no scan_out port"
}

# Walk from scan_out[i] back to scan_in[i] through flops, buffers and inverters
set channel [open $::env(SCAN_CHAINS) w]
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set inverters 0
  set visited [dict create]
  while {1} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"scan_in\[$chain\]" in $ports} break
    if {[dict exists $visited [$net getName]]} {
      error "chains: chain $chain loops at net [$net getName]"
    }
    dict set visited [$net getName] 1

    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "chains: chain $chain stops at net [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]

    if {[string match SDFH* $master]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      if {[string match INV* $master]} {
        incr inverters
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "chains: chain $chain passes through [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      error "chains: chain $chain ends at an open input of [$inst getName]"
    }
  }
  puts "chains: chain $chain has $flops flops and $inverters inverters"
  puts $channel "$chain $flops $inverters"
  incr total $flops
}
close $channel

# Compare with the number of scan flops in the block
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "chains: $total of $scan_flops scan flops are on a chain"
if {$total != $scan_flops} {
  error "chains: [expr {$scan_flops - $total}] scan flops are on no chain"
}
