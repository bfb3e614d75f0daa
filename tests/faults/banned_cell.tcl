# Deliberate test bug: swap one inverter for a banned sub-x1 inverter

set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)
read_db $source
set block [ord::get_db_block]
set db [ord::get_db]

# swap the first INVx1 for INVxp33 of the same threshold
set banned_master [$db findMaster INVxp33_ASAP7_75t_R]
if {$banned_master eq "NULL"} {
  puts "fault: INVxp33_ASAP7_75t_R not found"
  exit 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
    $inst swapMaster $banned_master
    puts "fault: [$inst getName] is now INVxp33_ASAP7_75t_R"
    break
  }
}
write_db $target
