# Deliberate test bug: a timing model with one port's arcs removed

set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)
set port [expr {[info exists ::env(FAULT_PORT)] ? $::env(FAULT_PORT) : "fctx_valid"}]
file mkdir $target

# Copy both models of the corner
set corner [expr {[info exists ::env(FAULT_CORNER)] ? $::env(FAULT_CORNER) : "SS"}]
foreach name [list mds_$corner.lib mds_${corner}_early.lib] {
  file copy -force $source/$name $target/$name
}

# Drop every timing group of the port from the late model
set channel [open $target/mds_$corner.lib r]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set pin ""
set depth 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin]} {
  } elseif {$depth == 0 && $pin eq $port && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set depth 1
    incr dropped
    continue
  }
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  puts "fault: $port has no timing group in mds_$corner.lib"
  exit 1
}
set channel [open $target/mds_$corner.lib w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "fault: $dropped timing groups of $port dropped from $target/mds_$corner.lib"
