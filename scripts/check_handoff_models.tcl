# Timing models in a wrapper against sign-off

source flow/platform.tcl
source flow/port_arcs.tcl
source scripts/handoff_ports.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set handoff_dir $::env(CHECK_HANDOFF_DIR)
set signoff_out $::env(CHECK_SIGNOFF_OUT)
set work_dir $::env(CHECK_WORK_DIR)
set sdc $handoff_dir/mds_${mode}_$corner.sdc
set tolerance 1.0
set rounding 0.05
set failures {}
file mkdir $work_dir

# Ports left out of the comparison
# Sign-off bounds rst_n by set_max_delay without clock latency, while the
# model's setup arc takes the capture clock's latency off.
set excluded {rst_n}

# Read sign-off's port slacks of this mode and corner
puts "check-handoff: $mode $corner reading sign-off's timing from $signoff_out"
if {[catch {signoff_port_slacks $signoff_out $mode $corner} result]} {
  puts "check-handoff: FAIL models $mode $corner $result"
  exit 1
}
lassign $result signoff report
puts "check-handoff: $mode $corner [dict size $signoff] ports in $report"

# Read the ports' own worst slacks from flat timing of the hand-off
# Sign-off lists the worst path of each endpoint, so where a worse path from
# another start hides a port's worst path, its listed slack lies above the
# port's own. The model holds the port's own, so the check of the hand-off
# constraints gives the difference, which is taken off sign-off's slack.
set flat_path $work_dir/flat_${mode}_$corner.tsv
if {![file exists $flat_path] || ![file exists $sdc] || [file mtime $flat_path] < [file mtime $sdc]} {
  puts "check-handoff: FAIL models $mode $corner $flat_path is missing or older than $sdc, run the check of the hand-off constraints first"
  exit 1
}
set gaps {}
set channel [open $flat_path r]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line "\t"] name side worst listed
  if {![string is double -strict $worst] || ![string is double -strict $listed]} {
    close $channel
    puts "check-handoff: FAIL models $mode $corner unparsed line in $flat_path: $line"
    exit 1
  }
  dict set gaps $name $side [expr {max(0.0, $listed - $worst)}]
}
close $channel

# Read the cells for the input driver and both models of the corner
foreach path [list $handoff_dir/mds_$corner.lib $handoff_dir/mds_${corner}_early.lib $sdc] {
  if {![file exists $path]} {
    puts "check-handoff: FAIL models $mode $corner $path is missing"
    exit 1
  }
}
suppress_msg 1212
if {[catch {handoff_libs $corner} libs]} {
  puts "check-handoff: FAIL models $mode $corner $libs"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty -max $handoff_dir/mds_$corner.lib
read_liberty -min $handoff_dir/mds_${corner}_early.lib
puts "check-handoff: $mode $corner models mds_$corner.lib for setup and mds_${corner}_early.lib for hold"

# Take every pin of the model to a port of a wrapper
set wrapper $work_dir/mds_wrapper_$corner.v
if {[catch {write_model_wrapper mds_$corner $wrapper} counts]} {
  puts "check-handoff: FAIL models $mode $corner $counts"
  exit 1
}
read_verilog $wrapper
link_design mds_wrapper
puts "check-handoff: $mode $corner wrapper $wrapper, [lindex $counts 0] single ports and [lindex $counts 1] buses"

# Read the references that the hand-off constraints note
set channel [open $sdc r]
set text [read $channel]
close $channel
set references {}
foreach {line clock late early source_late source_early source} [regexp -all -inline -line \
    {^#   (\w+): \S+, ([-\d.]+) ps late and ([-\d.]+) ps early from clk(?:, ([-\d.]+) and ([-\d.]+) ps from (\S+))?, mean} $text] {
  set insertion {max 0.0 min 0.0}
  if {$source ne ""} {
    set insertion [list max [expr {$late - $source_late}] min [expr {$early - $source_early}]]
  }
  dict set references $clock $insertion
}
if {![regexp -line {^# The driver on clk brings (\w+) to the pin's loads ([-\d.]+) ps late and ([-\d.]+) ps early\.$} \
    $text -> port_clock pin_late pin_early] || ![dict size $references]} {
  puts "check-handoff: FAIL models $mode $corner $sdc has no note of its references and the clock at clk"
  exit 1
}

# Split the hand-off constraints into whole commands
set commands {}
set command ""
foreach line [split $text "\n"] {
  if {$command eq "" && ([string trim $line] eq "" || [regexp {^\s*#} $line])} continue
  append command $line
  if {[regexp {\\$} $line]} {
    set command [string range $command 0 end-1]
    continue
  }
  lappend commands $command
  set command ""
}

# Apply them to the wrapper
# The models carry the derates, so the derates are left out. The models count
# from an edge at the clk pin, where the wrapper's propagated clock arrives at 0
# with no driver. At sign-off the clock reached that pin through the driver on
# clk, so every delay moves by that arrival: an input earlier by the capture's
# (early for -max, late for -min), an output later by the launch's (late for
# -max, early for -min). A delay on a generated clock moves to the port's clock
# with the clock's insertion put back: at an output the insertion of the same
# side, at an input that of the capture's side, because sign-off credits the
# insertion that launch and capture share up to the clock's source pin.
set shifts [dict create set_input_delay [list -max -$pin_early -min -$pin_late] \
  set_output_delay [list -max $pin_late -min $pin_early]]
set generated {}
set uncertainty {}
set moved {}
set kept 0
set skipped {}
foreach command $commands {
  set verb [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  switch -- $verb {
    create_clock - set_case_analysis - set_load - set - set_max_delay - set_false_path - set_propagated_clock {
      uplevel #0 $command
      incr kept
    }
    set_driving_cell {
      if {[regsub {\[all_inputs\]} $command {[get_ports -filter "direction == input \&\& name != clk" *]} command] != 1} {
        puts "check-handoff: FAIL models $mode $corner cannot keep the driver off clk in '$command'"
        exit 1
      }
      uplevel #0 $command
      incr kept
    }
    create_generated_clock {
      regexp {\-name\s+(\S+)} $command -> name
      dict set generated $name {}
      lappend skipped $verb
    }
    set_clock_uncertainty {
      if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks\s+(\w+)\]\s*$} $command -> check value clock]} {
        if {$clock eq $port_clock} {
          uplevel #0 $command
          incr kept
        }
        dict set uncertainty $clock $check $value
      } else {
        lappend skipped $verb
      }
    }
    set_timing_derate {
      lappend skipped $verb
    }
    set_input_delay - set_output_delay {
      if {[regexp {^\s*(\S+)\s+(-max|-min)\s+(\S+)\s+-clock\s+(\w+)\s+(.+)$} $command -> verb side value clock ports]} {
        set value [expr {$value + [dict get $shifts $verb $side]}]
        if {[dict exists $generated $clock]} {
          if {![dict exists $references $clock]} {
            puts "check-handoff: FAIL models $mode $corner no reference noted for $clock"
            exit 1
          }
          if {$verb eq "set_input_delay"} {
            set value [expr {$value + [dict get $references $clock [expr {$side eq "-max" ? "min" : "max"}]]}]
          } else {
            set value [expr {$value - [dict get $references $clock [string range $side 1 end]]}]
          }
          foreach port [uplevel #0 [list subst $ports]] {
            dict set moved [get_full_name $port] $clock
          }
        }
        uplevel #0 "$verb $side $value -clock $port_clock $ports"
      } elseif {[regexp {\-clock\s+(\w+)} $command -> clock] && [dict exists $generated $clock]} {
        puts "check-handoff: FAIL models $mode $corner cannot move '$command' to $port_clock"
        exit 1
      } else {
        uplevel #0 $command
      }
      incr kept
    }
    default {
      puts "check-handoff: FAIL models $mode $corner no rule for '$command'"
      exit 1
    }
  }
}
puts "check-handoff: $mode $corner $kept commands applied, left out: [lsort -unique $skipped]"
puts [format "check-handoff: %s %s port delays moved by %s's arrival at the clk pin at sign-off, %.2f ps late and %.2f ps early" \
  $mode $corner $port_clock $pin_late $pin_early]

# Time the moved ports as the integration notes say
# They launch and capture at every second edge of clk, so they take two-cycle
# setup and hold at the launch edge.
if {[dict size $moved]} {
  set pins [lmap name [dict keys $moved] {get_pins u_mds/$name}]
  set_multicycle_path -setup 2 -through $pins
  set_multicycle_path -hold 1 -through $pins
  puts "check-handoff: $mode $corner [dict size $moved] ports of [lsort -unique [dict values $moved]] on $port_clock, two cycles"
}

# Find the ports on a generated clock's registers in the pin table
# Sign-off gives their paths the generated clock's uncertainty, also where the
# port's delay is on the port's clock (a scan chain that starts or ends on a
# control register), so they are timed apart with it.
set apart $moved
if {[dict size $generated]} {
  set table $handoff_dir/mds_pins.csv
  if {![file exists $table]} {
    puts "check-handoff: FAIL models $mode $corner $table is missing"
    exit 1
  }
  set channel [open $table r]
  set column [lsearch -exact [split [gets $channel] ,] clock]
  if {$column < 0} {
    puts "check-handoff: FAIL models $mode $corner $table has no clock column"
    exit 1
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[dict exists $generated [lindex $fields $column]]} {
      dict set apart [lindex $fields 0] [lindex $fields $column]
    }
  }
  close $channel
  puts "check-handoff: $mode $corner [dict size $apart] ports timed with the uncertainty of [lsort -unique [dict values $apart]]"
}

# Take the worst slack at every port of the wrapper
set names {}
foreach port [get_ports *] {
  if {![dict exists $apart [get_full_name $port]]} {
    lappend names [get_full_name $port]
  }
}
lassign [port_slacks $names] slacks mismatches
foreach clock [lsort -unique [dict values $apart]] {
  foreach check {setup hold} {
    if {![dict exists $uncertainty $clock $check]} {
      puts "check-handoff: FAIL models $mode $corner no $check uncertainty for $clock"
      exit 1
    }
    set_clock_uncertainty -$check [dict get $uncertainty $clock $check] [get_clocks $port_clock]
  }
  lassign [port_slacks [dict keys [dict filter $apart value $clock]]] more more_mismatches
  set slacks [dict merge $slacks $more]
  lappend mismatches {*}$more_mismatches
}
foreach mismatch $mismatches {
  lappend failures "$mismatch: a path search disagrees with the port's slack"
}

# Compare with sign-off
# A model slack may lie below sign-off's by the tolerance and above it by no
# more than the rounding.
foreach name $port_samples {
  if {[get_ports -quiet $name] eq ""} {
    lappend failures "sample $name names no port"
  }
}
set compared 0
set worst {}
set missing {}
set hidden 0
dict for {name sides} $signoff {
  if {$name in $excluded} continue
  dict for {side entry} $sides {
    if {![dict exists $slacks $name $side] || ![dict exists $gaps $name $side]} {
      lappend missing "$name $side"
      continue
    }
    set value [expr {[dict get $entry slack] - [dict get $gaps $name $side]}]
    if {[dict get $gaps $name $side] > 0.5} {
      incr hidden
    }
    set slack [dict get $slacks $name $side]
    set difference [expr {$slack - $value}]
    incr compared
    set group [port_group $name]
    if {![dict exists $worst $group $side] || abs($difference) > abs([lindex [dict get $worst $group $side] 0])} {
      dict set worst $group $side [list $difference $name $value $slack]
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$difference > $rounding} {
      lappend failures [format "%s %s slack %.2f ps is kinder than sign-off's %.2f ps by %.2f ps" $name $check $slack $value $difference]
    } elseif {$difference < -$tolerance} {
      lappend failures [format "%s %s slack %.2f ps is below sign-off's %.2f ps by %.2f ps, over %.0f ps" \
        $name $check $slack $value [expr {-$difference}] $tolerance]
    }
  }
}
if {[llength $missing]} {
  lappend failures "[llength $missing] port slacks that sign-off reports have no model slack: [lrange $missing 0 9]"
}
if {$compared == 0} {
  lappend failures "no port slack compared"
}

# Show the largest difference of each interface
puts [format "check-handoff: %-5s %-6s %-12s %-5s %-24s %10s %10s %8s" mode corner ports check "port" sign-off model diff]
dict for {group sides} $worst {
  dict for {side entry} $sides {
    lassign $entry difference name value slack
    puts [format "check-handoff: %-5s %-6s %-12s %-5s %-24s %10.2f %10.2f %+8.2f" $mode $corner $group \
      [expr {$side eq "max" ? "setup" : "hold"}] $name $value $slack $difference]
  }
}
puts "check-handoff: $mode $corner not compared: $excluded"
puts "check-handoff: $mode $corner $hidden port slacks compared with sign-off's less the gap to the port's own worst path"

if {[llength $failures]} {
  foreach failure [lrange $failures 0 29] {
    puts "check-handoff: FAIL models $mode $corner $failure"
  }
  if {[llength $failures] > 30} {
    puts "check-handoff: FAIL models $mode $corner and [expr {[llength $failures] - 30}] more"
  }
  exit 1
}
puts "check-handoff: PASS models $mode $corner, $compared port slacks within $tolerance ps below sign-off's and $rounding ps above"
exit 0
