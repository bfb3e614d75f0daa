# Net dump of a routed database

set database $::env(DUMP_DB)
set output $::env(DUMP_OUT)

read_db $database
set block [ord::get_db_block]

# Write the DEF and keep its NETS section
write_def $output.def
set start [exec grep -n "^NETS " $output.def]
puts "dump: DEF written, NETS from line [lindex [split $start :] 0]"

# Write the wire length of every routed net
set channel [open $output.lengths w]
set total 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $channel "[$net getName] none"
    continue
  }
  set length [$wire getLength]
  set total [expr {$total + $length}]
  puts $channel "[$net getName] $length"
}
close $channel
puts [format "dump: %s signal wire %.3f um" $database [expr {$total / 1000.0}]]
