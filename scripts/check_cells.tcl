# Approved cells and SLVT share

set database $::env(CHECK_DATABASE)
set lists $::env(CHECK_CELL_LISTS)
set slvt_limit 32.0

read_db $database
set block [ord::get_db_block]

# read the derived lists
proc read_names {path} {
  set channel [open $path r]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}
set approved [dict create]
foreach name [read_names $lists/approved.txt] {
  dict set approved $name 1
}
if {[dict size $approved] == 0} {
  puts "cells: FAIL, empty approved list in $lists"
  exit 1
}

# sort every instance by its master
set logic 0
set slvt 0
set physical 0
set macros 0
set banned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }

  # taps, end caps, fill and decap have no logic function and no drive
  set type [$master getType]
  if {[string match "CORE_WELLTAP" $type] || [string match "CORE_SPACER" $type] || [string match "ENDCAP*" $type] || [string match "CORE_ANTENNACELL" $type] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
    continue
  }

  incr logic
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
  if {![dict exists $approved $name]} {
    lappend banned "[$inst getName] ($name)"
  }
}

set share [expr {$logic > 0 ? 100.0 * $slvt / $logic : 0.0}]
puts [format "cells: %d logic cells, %d physical-only, %d macros" $logic $physical $macros]
puts [format "cells: SLVT %d of %d logic cells, %.1f%% (limit %.0f%%)" $slvt $logic $share $slvt_limit]
puts "cells: [llength $banned] instances of cells outside the approved list"
foreach entry [lrange $banned 0 19] {
  puts "cells:   $entry"
}

set failed 0
if {$logic == 0} {
  puts "cells: FAIL, no logic cells in $database"
  set failed 1
}
if {[llength $banned] > 0} {
  puts "cells: FAIL, banned instances"
  set failed 1
}
if {$share > $slvt_limit} {
  puts "cells: FAIL, SLVT share over the limit"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "cells: PASS"
