# Scan flop swap

source flow/platform.tcl
read_libs SS
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Swap every plain flop for the scan flop of its drive and threshold
# SDFH has only QN, like DFFHQN, so D, CLK and QN keep their nets and SE joins
# scan_en. SI stays open until the chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L)$} [$master getName] -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setLocation {*}$location
  $scan setOrient $orientation
  $scan setPlacementStatus $status
  incr swapped
}
if {[llength $kept]} {
  error "scan: flops without a scan twin: [lrange $kept 0 9]"
}
puts "scan: $swapped flops swapped to SDFH"

# Report what the enable reaches
set gates 0
foreach iterm [$scan_enable getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    incr gates
  }
}
puts "scan: scan_en reaches $swapped scan flops and $gates clock gates"

write_db $build_dir/scan.odb
