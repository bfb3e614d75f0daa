# Hand-off constraints

source flow/platform.tcl
source flow/port_arcs.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set source_sdc constraints/mds_$mode.sdc
set spef $handoff_dir/mds_$corner.spef
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : $threads}]

# Read the layout at one corner with the sign-off constraints
# The sequential cells come with open clock gates, as sign-off reads them. The
# budgets are measured on the tree, so the parasitics go in ahead of the SDC.
suppress_message STA 1212
foreach lib [corner_libs $corner] {
  if {[string match *_SEQ_* $lib]} {
    set lib $build_dir/views/lib/[file tail $lib]
  }
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $spef
set ::clock_tree_built 1
read_constraints $source_sdc
set_propagated_clock [all_clocks]

# Split the constraints into paragraphs of comments and whole commands
proc read_paragraphs {path} {
  set channel [open $path r]
  set paragraphs {}
  set paragraph {}
  set command ""
  foreach line [split [read $channel] "\n"] {
    if {$command ne ""} {
      append command "\n" $line
    } elseif {[string trim $line] eq ""} {
      if {[llength $paragraph]} {
        lappend paragraphs $paragraph
      }
      set paragraph {}
      continue
    } elseif {[regexp {^\s*#} $line]} {
      lappend paragraph [list comment $line]
      continue
    } else {
      set command $line
    }
    if {![regexp {\\$} $line]} {
      lappend paragraph [list command $command]
      set command ""
    }
  }
  close $channel
  if {[llength $paragraph]} {
    lappend paragraphs $paragraph
  }
  return $paragraphs
}
set paragraphs [read_paragraphs $source_sdc]

# Find the reference of each budget variable
set references {}
foreach paragraph $paragraphs {
  foreach item $paragraph {
    lassign $item kind text
    if {$kind eq "command" && [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> name clock]} {
      set words [set ::$name]
      if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
        error "handoff: $name is '$words' in $source_sdc, expected a clock and a reference pin on the built tree"
      }
      dict set references $name clock $clock
      dict set references $name pin [get_full_name [lindex $words 3]]
      dict set references $name mean [mean_clock_arrival $clock]
    }
  }
}
if {![dict size $references]} {
  error "handoff: $source_sdc sets no budget against at_mean_arrival"
}

# Measure each reference register's arrival, early and late
dict for {name reference} $references {
  set clock [dict get $reference clock]
  lassign [clock_arrivals [get_pins [dict get $reference pin]] $clock] early late
  dict set references $name early $early
  dict set references $name late $late

  # Count a generated clock's delays from its source pin
  # The timer puts the clock's insertion up to that pin ahead of every delay on
  # it, late for -max and early for -min, so the plain number leaves it out.
  dict set references $name source ""
  if {[get_property [get_clocks $clock] is_generated]} {
    set source [get_property [get_clocks $clock] sources]
    lassign [clock_arrivals $source $clock] source_early source_late
    dict set references $name source [get_full_name $source]
    dict set references $name early [expr {$early - $source_early}]
    dict set references $name late [expr {$late - $source_late}]
  }
  dict set references $name from_clk [list $early $late]
}

# Clock arrival at the clk pin's loads, behind the port's driver
# The driver that set_driving_cell puts on clk delays every clock arrival by this.
set port_clock ""
foreach clock [all_clocks] {
  if {[lmap source [get_property $clock sources] {get_full_name $source}] eq "clk"} {
    set port_clock [get_name $clock]
  }
}
if {$port_clock eq ""} {
  error "handoff: no clock on the clk port"
}
lassign [clock_pin_arrival $port_clock] pin_early pin_late

# Resolve each delay against its reference
# The timer takes the reference register's late arrival for -max and its early
# arrival for -min, at inputs and outputs alike, so the plain numbers do too.
set pattern {^(\s*)(set_input_delay|set_output_delay)\s+(-max|-min)\s+(\S+)\s+\{\*\}\$(\w+)\s+(.+)$}
set resolved {}
set index 0
foreach paragraph $paragraphs {
  foreach item $paragraph {
    incr index
    lassign $item kind text
    if {$kind ne "command" || ![regexp {\{\*\}\$} $text]} continue
    if {![regexp $pattern $text -> indent command flag value name ports]} {
      error "handoff: cannot resolve '$text' in $source_sdc"
    }
    if {![dict exists $references $name] || ![string is double -strict $value]} {
      error "handoff: '$text' in $source_sdc uses no budget variable or no plain number"
    }
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    set side [string range $flag 1 end]
    set timing [expr {$side eq "max" ? "late" : "early"}]
    dict set resolved $index [list $indent $command $flag $value $name $ports $direction $timing]
  }
}

# Write the constraints with plain numbers
# The helper's paragraph gives way to a note on the references, and each delay
# says what it counts from.
set title [dict get {func "Functional mode" shift "Scan shift mode"} $mode]
set lines [list "# $title constraints at $corner, budgets resolved" \
  "# Generated by flow/handoff_sdc.tcl from $source_sdc on $build_dir/final.odb" \
  "# and mds_$corner.spef. Do not edit." ""]
set index 0
set noted 0
set first 1
foreach paragraph $paragraphs {
  set kept {}

  # Leave out the source's title, which the header replaces
  if {$first && [llength [lsearch -all -index 0 $paragraph command]] == 0} {
    set first 0
    incr index [llength $paragraph]
    continue
  }
  set first 0
  set commands 0
  foreach item $paragraph {
    incr index
    lassign $item kind text
    if {$kind eq "comment"} {
      lappend kept $text
      continue
    }
    incr commands
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $text]
        || [regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $text]} {
      incr commands -1
      continue
    }
    if {![dict exists $resolved $index]} {
      lappend kept $text
      continue
    }
    lassign [dict get $resolved $index] indent command flag value name ports direction timing
    set clock [dict get $references $name clock]
    set arrival [dict get $references $name $timing]
    if {$direction eq "input"} {
      set delay [expr {$value + $arrival}]
      set sum [format "%g ps budget + %.2f ps" $value $arrival]
    } else {
      set delay [expr {$value - $arrival}]
      set sum [format "%g ps budget - %.2f ps" $value $arrival]
    }
    set origin [dict get $references $name source]
    set origin [expr {$origin eq "" ? "from clk" : "from $origin"}]
    lappend kept [format "%s# %s delay %.2f ps = %s %s %s arrival at the reference register %s" \
      $indent $direction $delay $sum $timing $clock $origin]
    lappend kept [format "%s%s %s %.2f -clock %s %s" $indent $command $flag $delay $clock $ports]
  }
  if {$commands == 0 && [llength $kept] < [llength $paragraph]} {
    set kept [list "# Reference registers at $corner" \
      "# Each budget counts from the clock arrival at the register nearest the mean" \
      "# arrival of its clock, late for -max and early for -min, which every delay below" \
      "# holds."]
    if {[llength [lsearch -all -not -exact [lmap reference [dict values $references] {dict get $reference source}] ""]]} {
      lappend kept "# A delay on a generated clock counts from the clock's source pin, since a timer" \
        "# adds the insertion up to that pin to each delay on it."
    }
    dict for {name reference} $references {
      lassign [dict get $reference from_clk] early late
      set line [format "#   %s: %s, %.2f ps late and %.2f ps early from clk" \
        [dict get $reference clock] [dict get $reference pin] $late $early]
      if {[dict get $reference source] ne ""} {
        append line [format ", %.2f and %.2f ps from %s" [dict get $reference late] [dict get $reference early] \
          [dict get $reference source]]
      }
      lappend kept [format "%s, mean of the registers %.2f ps" $line [dict get $reference mean]]
    }
    lappend kept "# The driver on clk brings $port_clock to the pin's loads [format {%.2f ps late and %.2f ps early} $pin_late $pin_early]."
    incr noted
  }
  if {[llength $kept]} {
    lappend lines {*}$kept ""
  }
}
if {$noted != 1} {
  error "handoff: $source_sdc has $noted paragraphs of the helper alone, expected one"
}
lappend lines "# Clocks" "# Propagate every clock through the block's tree, as at sign-off." \
  "set_propagated_clock \[all_clocks\]"

# Stop on anything left of the helper
set text [join $lines "\n"]
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival \{*\}$ -reference_pin} {
  if {[string first $word $text] >= 0} {
    error "handoff: the resolved constraints still hold '$word'"
  }
}
set path $handoff_dir/mds_${mode}_$corner.sdc
set channel [open $path.new w]
puts $channel $text
close $channel
file rename -force $path.new $path
dict for {name reference} $references {
  lassign [dict get $reference from_clk] early late
  puts [format "handoff: %s %s %s reference %s, %.2f ps late, %.2f ps early from clk, mean %.2f ps" $mode $corner \
    [dict get $reference clock] [dict get $reference pin] $late $early [dict get $reference mean]]
}
puts [format "handoff: %s %s %s at the clk pin's loads %.2f ps late, %.2f ps early" $mode $corner $port_clock $pin_late $pin_early]
puts "handoff: $mode $corner constraints $path, [dict size $resolved] delays resolved"
