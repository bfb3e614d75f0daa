# Approved cell list

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir [lindex $argv 0]
file mkdir $out_dir

# Read one Liberty file into {cell {vt sequential pins}}, pins as {name direction}
proc read_cells {path vt} {
  # keep only the lines that name cells, pins, directions and state
  set text [exec zcat -f $path | grep -E {^\s*(cell|pin|ff|latch|ff_bank|latch_bank|statetable)\s*\(|direction|clock_gating_integrated_cell}]

  set cells {}
  set cell ""
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      dict set cells $cell [dict create vt $vt sequential 0 pins {}]
      set pin ""
    } elseif {$cell eq ""} {
      continue
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)} $line -> direction]} {
      dict set cells $cell pins $pin $direction
    } elseif {[regexp {^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell} $line]} {
      dict set cells $cell sequential 1
    }
  }
  return $cells
}

# Collect every family at the slow corner
set families {AO OA INVBUF SIMPLE SEQ}
set library {}
foreach vt {RVT LVT SLVT} {
  foreach family $families {
    set paths [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    if {[llength $paths] != 1} {
      error "expected one $family $vt slow-corner library, found [llength $paths]"
    }
    set library [dict merge $library [read_cells [lindex $paths 0] $vt]]
  }
}
puts "cells: read [dict size $library] cells from [expr {3 * [llength $families]}] libraries"

# Apply the three yield rules
set banned {}
set approved {}
dict for {cell info} $library {
  set base [regsub {_ASAP7_75t_[A-Z]+$} $cell ""]
  set reasons {}

  # drive strength is the last xN or xNpM of the name
  if {![regexp {^.*x(\d*)(?:p(\d+))?[A-Za-z]*$} $base -> whole fraction]} {
    error "no drive strength in $cell"
  }
  if {$whole eq ""} {
    set whole 0
  }
  set drive [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
  if {$drive < 1.0} {
    lappend reasons "drive x$drive"
  }

  # group inputs of AND-OR and OR-AND cells by their letter (A1 A2 A3 is one group of three)
  if {[regexp {^(AOI|OAI|AO|OA)(\d+)x} $base -> kind digits]} {
    set groups {}
    dict for {pin direction} [dict get $info pins] {
      if {$direction eq "input" && [regexp {^([A-Z])\d*$} $pin -> letter]} {
        dict incr groups $letter
      }
    }
    set sizes [lsort -integer -decreasing [dict values $groups]]
    set named [lsort -integer -decreasing [split $digits ""]]
    if {$sizes ne $named} {
      error "$cell: input groups $sizes disagree with its name"
    }
    if {[lindex $sizes 0] >= 3} {
      lappend reasons "$kind with a group of [lindex $sizes 0] inputs"
    }
  }

  if {[dict get $info vt] eq "SLVT" && [dict get $info sequential]} {
    lappend reasons "SLVT sequential"
  }

  if {[llength $reasons]} {
    lappend banned [list $cell [join $reasons ", "]]
  } else {
    lappend approved $cell
  }
}

# Write the lists
set approved [lsort $approved]
set banned [lsort -index 0 $banned]
set channel [open $out_dir/dont_use.txt w]
foreach entry $banned {
  puts $channel [lindex $entry 0]
}
close $channel
set channel [open $out_dir/dont_use_reasons.txt w]
foreach entry $banned {
  puts $channel [format "%-32s %s" {*}$entry]
}
close $channel
set channel [open $out_dir/approved.txt w]
puts $channel [join $approved "\n"]
close $channel

# Report the split by threshold voltage
foreach vt {RVT LVT SLVT} {
  set count 0
  set sequential 0
  foreach cell $approved {
    if {[dict get $library $cell vt] eq $vt} {
      incr count
      incr sequential [dict get $library $cell sequential]
    }
  }
  puts "cells: $vt approved $count, of them sequential $sequential"
}
puts "cells: approved [llength $approved], banned [llength $banned], lists in $out_dir"
