# Cell and connection dump of a database

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set output $::env(DUMP_OUT)

# List every instance with its place and the id it was given
set channel [open $output.cells w]
foreach inst [$block getInsts] {
  puts $channel "[$inst getName] [$inst getId] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
close $channel

# List every signal net with its id and pins
set channel [open $output.nets w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $channel "[$net getName] [$net getId] [lsort $pins]"
}
close $channel
puts "dump: $::env(DUMP_DB) [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
