# Timing models against flat timing

source flow/platform.tcl
source flow/port_arcs.tcl
set corner $::env(CHECK_CORNER)
set view_dir [expr {[info exists ::env(CHECK_VIEWS_DIR)] ? $::env(CHECK_VIEWS_DIR) : "$build_dir/views"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$view_dir/mds_$corner.spef"}]
set work_dir [expr {[info exists ::env(CHECK_WORK_DIR)] ? $::env(CHECK_WORK_DIR) : "$build_dir/views/check"}]
set tolerance 10.0
set rounding 0.01
set failures {}
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : $threads}]

# Ports compared by value, a few of every interface
set samples {
  e0_cost_ready e0_sym_data[0] e0_sym_valid e0_cost_data[0] e0_cost_valid e0_start
  e1_actx_rd_addr[3] e1_done e1_actx_rdata[5] e1_actx_rd_ready
  e2_actx_wr_data[64] e2_sym_ready e2_actx_rdata_valid
  e3_actx_wr_valid e3_cost_data[100] e3_actx_wr_ready
  fctx_valid fctx_data[0] fctx_data[127] fctx_ready
  axi_awvalid axi_awaddr[4] axi_wvalid axi_wdata[0] axi_arvalid axi_araddr[11] axi_bready axi_rready
  axi_awready axi_wready axi_bvalid axi_arready axi_rvalid axi_rdata[0] axi_rdata[31] axi_rresp[1]
  scan_in[*] scan_out[*] ctrl_phase rst_n
}
if {[info exists ::env(CHECK_SAMPLES)]} {
  set samples $::env(CHECK_SAMPLES)
}

# Read the arcs of both models as text
# Each pin maps to a dict of arc kinds (setup, hold, late or early) and edges, with
# the value at the budgets' load and the pin's own capacitance for clock-to-output
# tables.
proc read_model {path kind_of_output load} {
  if {![file exists $path]} {
    return -code error "$path is missing"
  }
  set channel [open $path r]
  set pin ""
  set pin_load 0.0
  set table ""
  set arcs {}
  set pins {}
  set index {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin]} {
      lappend pins $pin
      set kind ""
      set pin_load 0.0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-\d.eE+]+)} $line -> pin_load]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      set kind [switch -glob $type {
        setup_rising {list setup}
        hold_rising {list hold}
        rising_edge {list $kind_of_output}
        default {list other}
      }]
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $line -> table]} {
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      set index {}
    } elseif {[regexp {^\s*(rise_transition|fall_transition)\s*\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {$table ne "" && [regexp {^\s*values\s*\(\s*"([^"]+)"} $line -> numbers]} {
      if {$kind ne "other"} {
        dict set arcs $pin $kind $edge [at_load $index [split [string map {" " ""} $numbers] ,] [expr {$load + $pin_load}]]
      }
      set table ""
    }
  }
  close $channel
  return [list $pins $arcs]
}

# Read the driver and the budgets' load from the constraints
# The flat timing reads the constraints whole, with the driver on clk, whose
# arrival at the clk pin's loads is then taken out of the flat values, as the
# models count from the pin. The driver must be there before the clocks are
# timed, because OpenSTA keeps a generated clock's insertion from before a later
# set_driving_cell on its master's port.
set channel [open constraints/mds_func.sdc r]
set text [read $channel]
close $channel
set drivers [regexp -all -inline -line {^\s*set_driving_cell[^\n]*$} $text]
if {[llength $drivers] != 1 || ![regexp {^\s*set_driving_cell\s+(.*\S)\s+\[all_inputs\]\s*$} [lindex $drivers 0] -> driver]} {
  puts "views: FAIL constraints/mds_func.sdc has set_driving_cell other than one command on all inputs"
  exit 1
}
set load ""
regexp {set_load\s+(\S+)\s+\[all_outputs\]} $text -> load
if {$load eq ""} {
  puts "views: FAIL no set_load on all outputs in constraints/mds_func.sdc"
  exit 1
}

# Read both models
set models {}
foreach {name kind} [list mds_$corner late mds_${corner}_early early] {
  if {[catch {read_model $view_dir/$name.lib $kind $load} result]} {
    puts "views: FAIL $result"
    exit 1
  }
  dict set models $kind $result
}
lassign [dict get $models late] late_pins late_arcs
lassign [dict get $models early] early_pins early_arcs
puts "views: $corner models read, [llength $late_pins] pins, [dict size $late_arcs] with arcs"

# Flat timing of the block at this corner
puts "views: $corner flat timing from $build_dir/final.odb and $spef"
read_libs $corner
read_db $build_dir/final.odb
if {![file exists $spef]} {
  puts "views: FAIL $spef is missing"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/mds_func.sdc
set_propagated_clock [all_clocks]
puts [format "views: %s flat worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Check that every timed port has its arcs in both models
# An input needs setup and hold arcs where the constraints time it, an output a
# clock-to-output arc in each model.
set untimed {}
set gaps {}
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  if {[get_property $port direction] eq "input"} {
    set needs {}
    foreach {kind path_delay} {setup max hold min} {
      if {[llength [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1]]} {
        lappend needs [list late $kind] [list early $kind]
      }
    }
  } else {
    set needs {}
    if {[llength [find_timing_paths -to $port -path_delay max -group_path_count 1]]} {
      lappend needs {late late} {early early}
    }
  }
  if {![llength $needs]} {
    dict incr untimed [regsub {\[\d+\]$} $name ""]
    continue
  }
  incr timed
  foreach need $needs {
    lassign $need model kind
    set arcs [expr {$model eq "late" ? $late_arcs : $early_arcs}]
    foreach edge {rise fall} {
      if {![dict exists $arcs $name $kind $edge]} {
        lappend gaps "$name $kind $edge in mds_[expr {$model eq "late" ? $corner : "${corner}_early"}]"
      }
    }
  }
}
puts "views: $corner $timed timed ports, ports without timing by bus: $untimed"
if {[llength $gaps]} {
  lappend failures "[llength $gaps] arcs of timed ports missing: [lrange $gaps 0 9]"
}

# Compare the sampled ports with flat timing
# Setup, hold and late clock-to-output values may lie above flat timing by the
# tolerance, and early ones below it, and none may be kinder than flat timing by
# more than the models' rounding.
set names {}
foreach pattern $samples {
  set found [get_ports -quiet $pattern]
  if {![llength $found]} {
    lappend failures "sample $pattern names no port"
  }
  foreach port $found {
    lappend names [get_full_name $port]
  }
}
# Time each input driver into the pins of the late model
set driver_delays [model_drivers $view_dir/mds_$corner.lib $corner $driver $work_dir]
lassign [clock_pin_arrival core_clk] early late
set clock_driver [dict create early $early late $late]

set compared 0
puts [format "views: %-6s %-22s %-6s %-5s %9s %9s %7s" corner port kind edge model flat diff]
foreach name $names {
  set flat [port_arcs [get_ports $name] $driver_delays $clock_driver]
  if {![dict exists $flat $name]} {
    lappend failures "sample $name has no timing in flat timing"
    continue
  }
  dict for {kind edges} [dict get $flat $name] {
    set arcs [expr {$kind eq "early" ? $early_arcs : $late_arcs}]
    dict for {edge flat} $edges {
      if {![dict exists $arcs $name $kind $edge]} {
        lappend failures "$name has no $kind $edge arc to compare"
        continue
      }
      set model [dict get $arcs $name $kind $edge]
      set pessimism [expr {$kind eq "early" ? $flat - $model : $model - $flat}]
      puts [format "views: %-6s %-22s %-6s %-5s %9.1f %9.1f %+7.1f" $corner $name $kind $edge $model $flat [expr {$model - $flat}]]
      incr compared
      if {$pessimism < -$rounding} {
        lappend failures [format "%s %s %s is kinder than flat timing by %.1f ps" $name $kind $edge [expr {-$pessimism}]]
      } elseif {$pessimism > $tolerance} {
        lappend failures [format "%s %s %s is off flat timing by %.1f ps, over %.0f ps" $name $kind $edge $pessimism $tolerance]
      }
    }
  }
}
if {$compared == 0} {
  lappend failures "no sampled arc compared"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "views: FAIL $corner $failure"
  }
  exit 1
}
puts "views: PASS $corner, every timed port has arcs in both models, $compared sampled arcs within $tolerance ps of flat timing and none kinder"
exit 0
