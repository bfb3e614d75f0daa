# Port slacks for the hand-off checks

# Cell libraries of a corner, the sequential ones with open clock gates
proc handoff_libs {corner} {
  global build_dir
  set paths {}
  foreach lib [corner_libs $corner] {
    if {[string match *_SEQ_* $lib]} {
      set lib $build_dir/views/lib/[file tail $lib]
    }
    if {![file exists $lib]} {
      error "$lib is missing"
    }
    lappend paths $lib
  }
  return $paths
}

# Port slacks from OUT/timing/MODE/CORNER/sta.tsv, in ps
# Each slack line gives the worst path to one endpoint and its startpoint, so a
# port's slack is the worst of the lines that start or end at it, and an input
# that never starts an endpoint's worst path has none. The result is a dict of
# port and side (max for setup, min for hold) to the slack and the endpoints of
# those lines. Every other kind of line must be one that the report is known to
# hold.
proc signoff_port_slacks {out mode corner} {
  set path $out/timing/$mode/$corner/sta.tsv
  if {![file exists $path]} {
    error "$path is missing"
  }
  set known {call cell cell_arc clock derived end loaded macro_pin nearest origin port reference register sdc sink width worst}
  set channel [open $path r]
  set number 0
  set slacks {}
  set lines 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    if {$kind in $known} continue
    lassign $fields kind side check flag value endpoint startpoint
    if {$kind ne "slack" || [llength $fields] != 7 || $side ni {max min} || ![string is double -strict $value]
        || $endpoint eq "" || $startpoint eq ""} {
      close $channel
      error "unparsed line $number of $path: $line"
    }
    incr lines
    set value [expr {1000.0 * $value}]
    foreach name [list $startpoint $endpoint] {
      if {[string first / $name] >= 0} continue
      if {![dict exists $slacks $name $side] || $value < [dict get $slacks $name $side slack]} {
        dict set slacks $name $side slack $value
      }
      set ends [expr {[dict exists $slacks $name $side ends] ? [dict get $slacks $name $side ends] : {}}]
      dict set slacks $name $side ends [lappend ends $endpoint]
    }
  }
  close $channel
  if {![dict size $slacks]} {
    error "no port slack in the $lines slack lines of $path"
  }
  return [list $slacks $path]
}

# Interface of a port, for the summary lines
proc port_group {name} {
  foreach prefix {e0_ e1_ e2_ e3_ fctx_ axi_ scan_in scan_out} {
    if {[string match $prefix* $name]} {
      return [string trimright $prefix _]
    }
  }
  return $name
}

# Ports sampled for a path search, a few of every interface
set port_samples {
  e0_sym_data[0] e0_sym_valid e0_cost_data[0] e0_cost_valid e0_start e1_actx_rd_addr[3] e1_actx_rdata[5]
  e2_actx_wr_data[64] e2_sym_ready e3_actx_wr_valid e3_cost_data[100] fctx_valid fctx_data[0] fctx_data[127]
  fctx_ready axi_awvalid axi_wdata[0] axi_araddr[11] axi_rready axi_awready axi_bvalid axi_rdata[31]
  scan_in[0] scan_in[5] scan_out[0] scan_out[4] ctrl_phase rst_n
}

# Worst setup (max) and hold (min) slack at each named port, in ps
# A port's slack is the worst of every path from or to it. Each sampled port's
# slack must equal the worst path that a search finds, or the name goes into the
# list of mismatches that comes back with the slacks.
proc port_slacks {names} {
  global port_samples
  set slacks {}
  set mismatches {}
  foreach name $names {
    set port [get_ports -quiet $name]
    if {$port eq ""} continue
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set slacks $name $side $slack
      }
    }
    if {$name ni $port_samples} continue
    set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set worst ""
      foreach path_end [find_timing_paths $from $port -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq "" && ![dict exists $slacks $name $side]} continue
      if {$worst eq "" || ![dict exists $slacks $name $side] || abs([dict get $slacks $name $side] - $worst) > 0.01} {
        lappend mismatches "$name $side"
      }
    }
  }
  return [list $slacks $mismatches]
}
