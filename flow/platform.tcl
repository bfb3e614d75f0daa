# ASAP7 views and flow settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $build_dir/reports
file mkdir $report_dir

set design mds
set threads 8

# Take another thread count for a side experiment
# Every build of record runs at 8 threads, since routing results depend on it.
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

# Liberty per corner (SS, TT, FF), unpacked into the build area by make
set families {AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120 SEQ 220123}
proc corner_libs {corner} {
  global build_dir families
  set paths {}
  foreach vt {RVT LVT SLVT} {
    foreach {family date} $families {
      lappend paths $build_dir/lib/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib
    }
  }
  lappend paths $::platform_dir/lib/NLDM/fakeram_256x128.lib
  return $paths
}

# Technology, cells and the RAM abstract
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]
set site asap7sc7p5t

# Banned cells, written by the cell-list stage
set channel [open $build_dir/cells/dont_use.txt r]
set dont_use_cells [split [string trim [read $channel]] "\n"]
close $channel

# Cells that the flow keeps out of mapping and repair on top of the yield list
set flow_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDFL*}

# Routing layers
set signal_min_layer M2
set signal_max_layer M7
set clock_min_layer M4
set clock_max_layer M7
set supply_max_layer M9

# Constraints, clock gates and scan chains
set flow_sdc constraints/mds_flow.sdc
set clock_gate_cell ICGx2_ASAP7_75t_L
set scan_chains 8

# Read the timing views at one corner
proc read_libs {corner} {
  suppress_message STA 1212
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# Read a checkpoint with its timing views and constraints
proc read_checkpoint {path corner} {
  global flow_sdc
  read_libs $corner
  read_db $path
  read_constraints $flow_sdc
}

# Read an SDC and stop on any name that matches nothing
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set problems [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $messages]
  if {[llength $problems]} {
    error "constraints: $path does not read cleanly:\n[join $problems \n]"
  }
}

# Wire parasitics for placement, with clock nets estimated on M5
# The platform's table stops at M7. M8 and M9 carry only supplies and get the
# extraction rules' resistance, without which the grid analysis stops (PSM-0021).
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Keep the banned cells and the flow's own exclusions out of repair
proc set_flow_dont_use {} {
  global dont_use_cells flow_dont_use
  set_dont_use [concat $dont_use_cells $flow_dont_use]
}

# Stop on an unconstrained endpoint, a port without a delay or an unclocked register
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    error "constraints: check_setup is not clean:\n[string range $messages 0 2000]"
  }
  puts "constraints: every endpoint and port is constrained"
}

# Connect the supply pins of added cells and stop on any left on no net
proc connect_supplies {} {
  global_connect
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "supplies: [llength $unconnected] supply pins on no net: [lrange $unconnected 0 9]"
  }
}

# Print the worst setup, hold and shift-mode hold slack at each loaded corner
# Shift-mode paths are those captured on the shift clock: the chains and the
# shift budgets of the ports. Each search frees the paths of the one before, so
# every slack is read before the next search.
proc worst_path {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    error "timing: no path for find_timing_paths $args"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
proc report_stage_slack {label corners} {
  foreach corner $corners {
    set setup [worst_path -path_delay max -corner $corner]
    set hold [worst_path -path_delay min -corner $corner]
    set shift [worst_path -path_delay min -corner $corner -to [get_clocks scan_clk]]
    puts [format "%s: %s worst setup %.1f ps, hold %.1f ps, shift-mode hold %.1f ps (%s)" $label $corner \
      [lindex $setup 0] [lindex $hold 0] [lindex $shift 0] [lindex $shift 1]]
  }
}

# Ask the RAM inputs for 20 ps more hold than the stage's margin
# The RAM has a typical view only, and its inputs are held to 20 ps of hold at FF.
# A pin uncertainty replaces the clock's 8 ps at the RAM clock pins, for repair
# only. Sign-off's constraints keep 8 ps.
proc set_ram_hold_margin {} {
  set_clock_uncertainty -hold 28 [get_pins -hierarchical */u_macro/clk]
}
