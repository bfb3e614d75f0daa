# Deliberate test bug: one instance of a master outside every cell class

set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)
read_db $source
set block [ord::get_db_block]
set db [ord::get_db]

# Make a plain core master in a library of its own, the size of an INVx1
set template [$db findMaster INVx1_ASAP7_75t_R]
if {$template eq "NULL"} {
  puts "fault: INVx1_ASAP7_75t_R not found"
  exit 1
}
set library [odb::dbLib_create $db fault_cells [$db getTech]]
set master [odb::dbMaster_create $library SPAREx1_FAULT]
$master setType CORE
$master setWidth [$template getWidth]
$master setHeight [$template getHeight]
$master setFrozen

# Place one instance of it next to the first INVx1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$template getName]} {
    set spare [odb::dbInst_create $block $master spare_fault]
    $spare setLocation {*}[$inst getLocation]
    $spare setPlacementStatus PLACED
    puts "fault: spare_fault (SPAREx1_FAULT) placed at [$inst getLocation]"
    break
  }
}
write_db $target
