# Deliberate test bug: hand-off constraints with one budget moved

set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)
set ports [expr {[info exists ::env(FAULT_PORTS)] ? $::env(FAULT_PORTS) : "fctx_*"}]
set shift [expr {[info exists ::env(FAULT_SHIFT)] ? $::env(FAULT_SHIFT) : 5.0}]
file mkdir [file dirname $target]

# Move the maximum input delay of the ports by a few picoseconds
set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel
set moved 0
set kept {}
foreach line $lines {
  if {!$moved && [regexp {^(\s*set_input_delay\s+-max\s+)(\S+)(\s.*)$} $line -> before value after]
      && [string first "direction == input\" $ports\]" $after] >= 0} {
    set line [format "%s%.2f%s" $before [expr {$value + $shift}] $after]
    set moved 1
  }
  lappend kept $line
}
if {!$moved} {
  puts "fault: $source has no set_input_delay -max on $ports"
  exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "fault: the maximum input delay of $ports moved by $shift ps in $target"
