# Clock insertion and skew check

# Without a corner, run one session a corner and collect the verdicts
# A session with several corners mixes their latencies on the generated clock, so
# each corner gets an OpenROAD of its own.
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed {}
  foreach corner {SS TT FF} {
    puts "clocks: corner $corner"
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    puts "clocks: FAIL at $failed"
    exit 1
  }
  puts "clocks: PASS at SS TT FF"
  exit 0
}

source flow/platform.tcl
set corner $::env(CLOCK_CORNER)
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build_dir/final.spef"}]

# Limits in ps, each of which the environment can tighten or loosen
set limits [dict create core_clk 350 ctrl_clk 420]
foreach clock {core_clk ctrl_clk} {
  set name CLOCK_LIMIT_[string toupper $clock]
  if {[info exists ::env($name)]} {
    dict set limits $clock $::env($name)
  }
}
set skew_limit [expr {[info exists ::env(CLOCK_LIMIT_SKEW)] ? $::env(CLOCK_LIMIT_SKEW) : 80}]

# Read the design with one corner and propagated clocks
read_libs $corner
read_db $database
set ::clock_tree_built 1
read_constraints $flow_sdc
set_wire_parasitics
if {[file exists $spef]} {
  read_spef $spef
  puts "clocks: $corner parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "clocks: $corner parasitics estimated from placement, no $spef"
}
set_propagated_clock [all_clocks]

# Collect the latency of every register and RAM clock pin
# The helper that the SDC sources gives the midpoint of early and late arrival
# for each active edge, and leaves clock gates out.
set latencies [::clock_arrival::latencies {}]

# Registers at the ports, by instance name
set port_registers {}
set data_inputs [lmap port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {clk rst_n scan_en}} continue
  set port
}]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
    [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat]] {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0} {
    dict set port_registers [file dirname $name] 1
  }
}
puts "clocks: $corner [dict size $port_registers] port registers"

# Compare each clock with its limits
set failures 0
foreach clock {core_clk ctrl_clk} {
  if {![dict exists $latencies $clock]} {
    puts "clocks: $corner $clock reaches no register"
    incr failures
    continue
  }
  set earliest ""
  set latest ""
  dict for {pin times} [dict get $latencies $clock] {
    set time [expr {[lindex [dict values $times] 0] * 1e12}]
    set name [get_full_name $pin]
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time $name]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $name]
    }
  }
  set sinks [dict size [dict get $latencies $clock]]

  # Report the RAM clock pins apart, for balancing with the chip's trees
  set ram_times {}
  dict for {pin times} [dict get $latencies $clock] {
    if {[string match */u_macro/* [get_full_name $pin]]} {
      lappend ram_times [expr {[lindex [dict values $times] 0] * 1e12}]
    }
  }
  if {[llength $ram_times]} {
    set ram_times [lsort -real $ram_times]
    puts [format "clocks: %s %s %d RAM clock pins from %.1f to %.1f ps" $corner $clock \
      [llength $ram_times] [lindex $ram_times 0] [lindex $ram_times end]]
  }

  # Report the registers without the RAMs, and the port registers, for the same purpose
  # A port register is one that an input port other than clk, rst_n and scan_en
  # reaches, or that reaches an output port. These lines are figures only.
  set register_times {}
  set port_times {}
  dict for {pin times} [dict get $latencies $clock] {
    set name [get_full_name $pin]
    if {[string match */u_macro/* $name]} continue
    set time [expr {[lindex [dict values $times] 0] * 1e12}]
    lappend register_times $time
    if {[dict exists $port_registers [file dirname $name]]} {
      lappend port_times $time
    }
  }
  set register_times [lsort -real $register_times]
  puts [format "clocks: %s %s %d registers from %.1f to %.1f ps, RAMs apart" $corner $clock \
    [llength $register_times] [lindex $register_times 0] [lindex $register_times end]]
  if {[llength $port_times]} {
    set port_times [lsort -real $port_times]
    puts [format "clocks: %s %s %d port registers from %.1f to %.1f ps, mean %.1f ps" $corner $clock \
      [llength $port_times] [lindex $port_times 0] [lindex $port_times end] \
      [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]]
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set limit [dict get $limits $clock]
  set verdict [expr {$insertion <= $limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failures
  }
  puts [format "clocks: %s %s %d sinks, insertion %.1f ps (limit %s) at %s, earliest %.1f ps at %s, skew %.1f ps (limit %s) %s" \
    $corner $clock $sinks $insertion $limit [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] \
    $skew $skew_limit $verdict]
}

exit [expr {$failures ? 1 : 0}]
