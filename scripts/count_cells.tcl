# Cell count by class and unit

source flow/platform.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/final.odb"}]
if {![file exists $database]} {
  puts "count: FAIL, no database at $database"
  exit 1
}
puts "count: reading $database"

# Read the fast corner first, since hold buffers are traced at FF
define_corners FF
read_libs FF
read_db $database
set_thread_count 2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Look up a count or area with a default
proc value_of {table key fallback} {
  expr {[dict exists $table $key] ? [dict get $table $key] : $fallback}
}

# Classify an instance
# The master decides the class. Buffers and inverters take their class from the
# instance name, which tells which stage inserted them: the tree builder and
# cts.tcl (clkbuf_, clkinv_, clkload), the clock pads and moves of eco.tcl
# (eco_ram_clock_, eco_clock_slew_), hold repair (hold<n>, and eco_hold_ from
# eco.tcl), and every other resizer step (timing-driven placement makes place<n>,
# repair_design wire<n> and load_slew<n>, buffer_ports input<n> and output<n>,
# repair_timing rebuffer<n> and split<n>). The resizer can also give a cell
# the bare name with no number (split). A buffer or inverter with a synthesis
# name (_<n>_), or one that release 1.2's ECO adds as logic (eco_ but not
# eco_hold_), is netlist logic. Any other name, and any master outside the ASAP7
# families below, leaves the instance without a class.
set logic_families {^(A2O1A1I|A2O1A1O1I|O2A1O1I|AO|AOI|OA|OAI|AND|NAND|OR|NOR|XOR|XNOR|MAJ|MAJI|FA|HA)\d*x}
set repair_names {^(place|wire|load_slew|max_cap|max_length|fanout|split|rebuffer|input|output)\d*$}
proc cell_class {inst} {
  global logic_families repair_names
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return [expr {[string match fakeram_* $cell] ? "ram" : ""}]
  }
  switch -regexp -- $cell {
    {^TAPCELL} { return tap }
    {^FILLER} { return filler }
    {^DECAP} { return decap }
    {^TIE(HI|LO)} { return tie }
    {^SDF} { return flop_scan }
    {^(DFF|ASYNC_DFF|DHL|DLL)} { return flop_plain }
    {^ICG} { return clock_gate }
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
    if {[regexp {^(clk(buf|inv|load)_|eco_ram_clock_|eco_clock_slew_)} $name]} { return clock_tree }
    if {[regexp {^(hold\d+$|eco_hold_)} $name]} { return hold }
    if {[regexp $repair_names $name]} { return repair }
    if {[regexp {^_\d+_$} $name]} { return logic }
    if {[regexp {^eco_} $name]} { return logic }
    return ""
  }
  if {[regexp $logic_families $cell]} { return logic }
  return ""
}
set classes {flop_scan flop_plain clock_gate clock_tree hold repair logic tie ram tap filler decap}
set class_label {
  flop_scan "flops, scan"
  flop_plain "flops without scan, latches"
  clock_gate "clock gates (ICG)"
  clock_tree "clock-tree buffers and inverters"
  hold "hold buffers"
  repair "other repair buffers and inverters"
  logic "other combinational cells"
  tie "tie cells"
  ram "RAM macros"
  tap "tap cells"
  filler "filler cells"
  decap "decap cells"
}
set physical {tap filler decap}

# Attribute an instance to a unit
# Synthesis is flat, so only names carry the hierarchy. A cell takes the unit in
# its own name, or else the unit in the name of a net it drives. A name from RTL
# without a unit prefix belongs to the top level. Generated names on both the
# cell and its output nets leave the cell unattributed.
set units {u_unit0 u_unit1 u_unit2 u_unit3 u_slot0 u_slot1 u_slot2 u_slot3 u_sched u_actx u_fctx u_regs u_clk_rst}
set unit_pattern {^(u_unit[0-3]|u_slot[0-3]|u_sched|u_actx|u_fctx|u_regs|u_clk_rst)(\\?/|\.)}
set generated_cells [list {^_\d+_} $repair_names {^hold\d+$} {^eco_hold_} {^clk(buf|inv|load)_}]
set generated_nets {{^_\d+_$} {^net\d+$} {^clknet_} {^eco_hold_net_}}
proc generated {name patterns} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} { return 1 }
  }
  return 0
}
proc cell_unit {inst} {
  global unit_pattern generated_cells generated_nets
  set name [$inst getName]
  if {[regexp $unit_pattern $name -> unit]} { return $unit }
  if {![generated $name $generated_cells]} { return top }
  set top 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    if {[regexp $unit_pattern $net -> unit]} { return $unit }
    if {![generated $net $generated_nets]} { set top 1 }
  }
  return [expr {$top ? "top" : "unattributed"}]
}

# Sort every instance
set count [dict create]
set area [dict create]
set unit_count [dict create]
set unit_area [dict create]
set unclassified {}
set hold_buffers {}
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class eq ""} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr count $class
  dict set area $class [expr {[value_of $area $class 0.0] + $cell_area}]
  if {$class eq "hold"} {
    lappend hold_buffers $inst
  }
  if {$class in $physical} continue
  set unit [cell_unit $inst]
  dict incr unit_count "$unit $class"
  dict incr unit_count "$unit total"
  dict set unit_area $unit [expr {[value_of $unit_area $unit 0.0] + $cell_area}]
}
puts "count: [llength [$block getInsts]] instances sorted"

# Print the class table
puts "count:"
puts [format "count: %-36s %9s %12s" class instances "area (um2)"]
set standard 0
set standard_area 0.0
foreach class $classes {
  set number [value_of $count $class 0]
  set class_area [value_of $area $class 0.0]
  puts [format "count: %-36s %9d %12.1f" [dict get $class_label $class] $number $class_area]
  if {$class ni $physical && $class ne "ram"} {
    incr standard $number
    set standard_area [expr {$standard_area + $class_area}]
  }
}
puts [format "count: %-36s %9d" unclassified [llength $unclassified]]
puts [format "count: %-36s %9d %12.1f" "standard cells, no RAM or physical" $standard $standard_area]

# Print the unit table, physical-only cells left out
set columns {flop_scan flop_plain clock_gate clock_tree hold repair logic tie ram total}
set headers {scan plain ICG tree hold repair logic tie RAM total}
puts "count:"
puts [format "count: %-13s[string repeat " %7s" [llength $headers]] %10s" unit {*}$headers "area (um2)"]
foreach unit [concat $units top unattributed] {
  set row {}
  foreach column $columns {
    lappend row [value_of $unit_count "$unit $column" 0]
  }
  set label [string map {top "top level"} $unit]
  puts [format "count: %-13s[string repeat " %7d" [llength $row]] %10.1f" $label {*}$row [value_of $unit_area $unit 0.0]]
}
puts "count: [value_of $unit_count {unattributed total} 0] cells carry no unit or top-level name on the cell or its output nets"

# Follow a hold buffer forward to the pins it feeds
# The walk passes through buffers, and through combinational cells when no
# sequential pin, RAM pin or port is reached by buffers alone. A cone is cut at
# 2,000 cells.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}
}
proc endpoints_of {start through_logic} {
  set todo [list $start]
  set seen [dict create $start 1]
  set found {}
  set visited 0
  while {[llength $todo] && $visited < 2000} {
    set todo [lassign $todo inst]
    incr visited
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port $bterm]
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[dict exists $seen $next]} continue
        if {[[$next getMaster] isBlock]} {
          lappend found [list ram $load]
        } elseif {[is_register $next]} {
          set pin [[$load getMTerm] getName]
          lappend found [list [expr {$pin in {D SI} ? $pin : "other"}] $load]
        } elseif {[is_buffer $next] || $through_logic} {
          dict set seen $next 1
          lappend todo $next
        }
      }
    }
  }
  return $found
}

# Follow a hold buffer back through buffers to a port or register
proc source_of {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return port }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[is_register $driver]} { return register }
    if {![is_buffer $driver]} { return "" }
    set inst $driver
  }
}

if {[llength $hold_buffers]} {
  puts "count:"
  puts "count: tracing [llength $hold_buffers] hold buffers at FF"

  # Time the database as the ECO stage does, on its own parasitics where present
  set parasitics [file rootname $database].spef
  if {[file exists $parasitics]} {
    puts "count: reading $parasitics"
    read_spef $parasitics
  } else {
    puts "count: no $parasitics, estimating wires from placement"
    set_wire_parasitics
    estimate_parasitics -placement
  }
  set ::clock_tree_built [expr {[value_of $count clock_tree 0] > 0}]
  read_constraints $flow_sdc
  set_propagated_clock [all_clocks]

  # Keep the worst hold path at every endpoint
  set worst [dict create]
  set paths [find_timing_paths -path_delay min -corner FF -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "count: FAIL, no hold paths found"
    exit 1
  }
  foreach path $paths {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set key [expr {[string first / $end_name] < 0 ? "port $end_name" : [sta::sta_to_db_pin $end]}]
    set slack [get_property $path slack]
    if {[dict exists $worst $key] && [lindex [dict get $worst $key] 0] <= $slack} continue
    set start_name [get_full_name [get_property $path startpoint]]
    dict set worst $key [list $slack [expr {[string first / $start_name] < 0 ? "port" : "register"}] \
      [expr {[$path margin] * 1e12}] [expr {[$path target_clk_delay] * 1e12}] [expr {[$path data_arrival_time] * 1e12}]]
  }
  puts "count: [dict size $worst] timed hold endpoints"

  # Place each buffer at the reached pin with the worst hold slack
  set kind_label {ram "RAM input pins" port "output ports" D "flop D" SI "flop SI" other "flop SE or ICG"}
  set rows [dict create "RAM input pins" 0 "output ports" 0 "flop D, from an input port" 0 \
    "flop D, register to register" 0 "flop SI, from an input port" 0 "flop SI, register to register" 0]
  set stats [dict create]
  set mixed 0
  set through_logic 0
  set untimed 0
  set hold_units [dict create]
  foreach inst $hold_buffers {
    set reached [endpoints_of $inst 0]
    if {![llength $reached]} {
      set reached [endpoints_of $inst 1]
      incr through_logic
    }
    set best ""
    set kinds {}
    foreach entry $reached {
      lassign $entry kind object
      set key [expr {$kind eq "port" ? "port [$object getName]" : $object}]
      lappend kinds $kind
      if {![dict exists $worst $key]} continue
      set timing [dict get $worst $key]
      if {$best eq "" || [lindex $timing 0] < [lindex $best 2 0]} {
        set best [list $kind $object $timing]
      }
    }
    if {[llength [lsort -unique $kinds]] > 1} { incr mixed }
    if {$best eq ""} {
      incr untimed
      dict incr rows "no timed endpoint"
      continue
    }
    lassign $best kind object timing
    lassign $timing slack start margin capture arrival
    set source [source_of $inst]
    if {$source eq ""} { set source $start }
    set row [dict get $kind_label $kind]
    if {$kind in {D SI other}} {
      append row [expr {$source eq "port" ? ", from an input port" : ", register to register"}]
    }
    dict incr rows $row
    dict lappend stats $row [list $slack $margin $capture $arrival]
    if {$kind eq "port"} {
      dict incr hold_units top
    } else {
      dict incr hold_units [cell_unit [$object getInst]]
    }
  }

  # Print where the hold buffers sit, with the timing at their worst endpoint
  puts "count:"
  puts [format "count: %-36s %7s %8s %8s %8s %8s" "hold buffers feeding" buffers "slack" "hold" "capture" "arrival"]
  foreach row [dict keys $rows] {
    if {![dict exists $stats $row]} {
      puts [format "count: %-36s %7d" $row [dict get $rows $row]]
      continue
    }
    set entries [dict get $stats $row]
    set sums {0 0 0 0}
    set least 1e9
    foreach entry $entries {
      set least [expr {min($least, [lindex $entry 0])}]
      set sums [lmap sum $sums value $entry {expr {$sum + $value}}]
    }
    set number [llength $entries]
    puts [format "count: %-36s %7d %8.1f %8.1f %8.1f %8.1f" $row [dict get $rows $row] $least \
      [expr {[lindex $sums 1] / $number}] [expr {[lindex $sums 2] / $number}] [expr {[lindex $sums 3] / $number}]]
  }
  puts "count: slack is the worst FF hold slack in ps. Hold requirement, capture clock delay and data arrival are means in ps."
  puts "count: $through_logic buffers reach their endpoints through combinational cells, $mixed feed more than one kind of pin"
  set by_unit {}
  foreach unit [concat $units top unattributed] {
    if {[dict exists $hold_units $unit]} { lappend by_unit "$unit [dict get $hold_units $unit]" }
  }
  puts "count: hold buffers by the unit of their worst endpoint: [join $by_unit {, }]"
  if {$untimed} {
    puts "count: $untimed hold buffers reach no timed endpoint"
  }
} else {
  puts "count: no hold buffers to trace"
}

# Fail on any instance without a class
puts "count:"
if {[llength $unclassified]} {
  foreach entry [lrange $unclassified 0 19] {
    puts "count:   no class: $entry"
  }
  puts "count: FAIL, [llength $unclassified] instances fall into no class"
  exit 1
}
puts "count: PASS, every instance has a class"
