# Cell libraries with open clock gates

# The platform's clock gates carry a when condition on their clock arcs. With
# scan_en held at 1, OpenSTA takes it as false at most gates, and shift-mode
# timing then clocks about 2,000 of the 10,000 registers. The sign-off command
# times the gates' clock arcs without it, so the hand-off timing does too.
lassign $argv source target
file mkdir [file dirname $target]
set input [open $source r]
set output [open $target.new w]

# Drop the open-gate condition from the timing groups of each clock gate's GCLK pin
# The arc for a closed gate keeps its condition.
set cell ""
set pin ""
set depth 0
set timing_depth 0
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
  } elseif {$timing_depth == 0 && [string match ICG* $cell] && $pin eq "GCLK" && [regexp {^\s*timing\s*\(\s*\)} $line]} {
    set timing_depth [expr {$depth + 1}]
  }
  if {$timing_depth && [regexp {^\s*when\s*:\s*"\(ENA\)\s*\+\s*\(!ENA\s*\*\s*SE\)"\s*;\s*$} $line]} {
    incr dropped
    continue
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$timing_depth && $depth < $timing_depth} {
    set timing_depth 0
  }
  puts $output $line
}
close $input
close $output
if {$dropped == 0} {
  file delete $target.new
  puts "handoff: no clock gate arc with the open-gate condition in $source"
  exit 1
}
file rename -force $target.new $target
puts "handoff: $target, open-gate condition dropped from $dropped clock gate arcs"
