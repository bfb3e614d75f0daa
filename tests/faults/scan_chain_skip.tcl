# Deliberate test bug: one flop of scan chain 3 is bypassed

set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)
read_db $source
set block [ord::get_db_block]

# Follow a net back through buffers to the scan flop that drives it
proc driving_flop {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Walk 600 flops back from scan_out[3]
set flop [driving_flop [[$block findBTerm "scan_out\[3\]"] getNet]]
for {set step 0} {$step < 600} {incr step} {
  set flop [driving_flop [[$flop findITerm SI] getNet]]
}
set skipped [driving_flop [[$flop findITerm SI] getNet]]

# Feed the flop from the scan input of its predecessor, so the chain is one flop short
set bypass [[$skipped findITerm SI] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $bypass
puts "fault: [$flop getName] now shifts from [$bypass getName], bypassing [$skipped getName]"
write_db $target
