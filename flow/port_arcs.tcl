# Port arcs from flat timing

# Delay in seconds from an input to the first load of a path
proc first_edge {path_end} {
  set points [get_property $path_end points]
  return [sta::time_ui_sta [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]]
}

# First-edge delays of every data input, read before the drivers are set
proc input_wires {ports} {
  set wires {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name eq "clk" || [get_property $port direction] ne "input"} continue
    foreach side {setup hold} {
      foreach edge {rise fall} {
        set path_delay [expr {$side eq "setup" ? "max" : "min"}]
        set path_end [lindex [find_timing_paths -${edge}_from $port -path_delay $path_delay] 0]
        if {$path_end ne ""} {
          dict set wires $name $side $edge [first_edge $path_end]
        }
      }
    }
  }
  return $wires
}

# Worst setup or hold requirement at an input for one edge of its data, in ps
# Each endpoint gives the data delay from the pin, the capture clock's latency
# from the clk edge and the library check. The driver's slew stays in the data
# delay but its own delay is taken out, as the first edge with the driver less
# the same edge without it, because the chip times the driver into the pin.
# Clock uncertainty and reconvergence credit are left out, because the chip
# applies its own to its clock at clk.
proc input_requirement {port edge side wires} {
  set path_delay [expr {$side eq "setup" ? "max" : "min"}]
  set path_ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_delay \
      -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set driver 0.0
  if {[llength $path_ends] && [dict exists $wires $port $side $edge]} {
    set driver [expr {[first_edge [lindex $path_ends 0]] - [dict get $wires $port $side $edge]}]
  }
  set worst ""
  foreach path_end $path_ends {
    if {[$path_end is_output_delay]} {
      error "port arcs: $port reaches output [get_full_name [$path_end pin]] without a register"
    }
    set data [expr {[[$path_end path] arrival] - [[[$path_end path] start_path] arrival] - $driver}]
    set clock [$path_end target_clk_delay]
    set margin [$path_end margin]
    set value [expr {$side eq "setup" ? $data + $margin - $clock : $clock + $margin - $data}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "" : [sta::time_sta_ui $worst]}]
}

# Latest or earliest clock-to-output time at an output for one edge, in ps
# Path arrivals count from the launching edge in its first cycle, which is a
# rising clk edge at time 0, while the path end's arrival adds the cycles between
# the clocks of a crossing. The arrival of the path is therefore the delay.
proc output_delay {port edge side} {
  set path_delay [expr {$side eq "late" ? "max" : "min"}]
  set found ""
  foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $path_delay \
      -group_path_count 100 -endpoint_path_count 100] {
    set value [sta::time_sta_ui [[$path_end path] arrival]]
    if {$value <= 0 || $value >= 1250} {
      error "port arcs: $port arrives at $value ps, not within one core period of a launch at 0"
    }
    if {$found eq "" || ($side eq "late" ? $value > $found : $value < $found)} {
      set found $value
    }
  }
  return $found
}

# Flat values of every data port as a dict of port, kind and edge
# The kinds are setup and hold at inputs, late and early at outputs.
proc port_arcs {ports wires {label ""}} {
  set arcs {}
  set done 0
  foreach port $ports {
    incr done
    if {$label ne "" && $done % 250 == 0} {
      puts "$label $done of [llength $ports] ports"
    }
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    if {[get_property $port direction] eq "input"} {
      set kinds {setup hold}
    } else {
      set kinds {late early}
    }
    foreach kind $kinds {
      foreach edge {rise fall} {
        set value [expr {$kind in {setup hold} ? [input_requirement $name $edge $kind $wires] : [output_delay $name $edge $kind]}]
        if {$value ne ""} {
          dict set arcs $name $kind $edge $value
        }
      }
    }
  }
  return $arcs
}

# Value of a table at one load, interpolated between its two nearest points
proc at_load {index values load} {
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set upper 1
  while {$upper < [llength $index] - 1 && [lindex $index $upper] < $load} {
    incr upper
  }
  set x0 [lindex $index [expr {$upper - 1}]]
  set x1 [lindex $index $upper]
  set y0 [lindex $values [expr {$upper - 1}]]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
