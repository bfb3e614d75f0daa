# Cell models for gate-level simulation

set netlist $::env(SCAN_NETLIST)
set models $::env(SCAN_MODELS)
set lib_dir $::env(SCAN_LIB_DIR)

# List the cell types that the netlist instantiates
set channel [open $netlist r]
set text [read $channel]
close $channel
set cells [regexp -all -inline -line {^\s*[A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL)\M} $text]
set cells [lsort -unique [lmap cell $cells {string trim $cell}]]
puts "models: [llength $cells] cell types in $netlist"

# Sort them into Liberty cells, clock gates and physical-only cells
set gates [lsearch -all -inline $cells ICG*]
set physical [lsearch -all -inline -regexp $cells {^(TAPCELL|FILLER|DECAP)}]
set logic {}
foreach cell $cells {
  if {$cell ni $gates && $cell ni $physical} {
    lappend logic $cell
  }
}

# Read the functions of the logic cells from the slow-corner Liberty
foreach lib [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib] {
  yosys read_liberty -ignore_miss_func $lib
}
yosys select {*}$logic
yosys write_verilog -noattr -selected $models.logic
set written [regexp -all {(?n)^module } [exec cat $models.logic]]
if {$written != [llength $logic]} {
  error "models: Liberty gave $written of [llength $logic] logic cells"
}

# Write the clock gates by hand, because read_liberty skips their statetable
set channel [open $models w]
puts $channel [exec cat $models.logic]
foreach cell $gates {
  puts $channel "module $cell (GCLK, ENA, SE, CLK);"
  puts $channel "  output GCLK;"
  puts $channel "  input ENA, SE, CLK;"
  puts $channel "  reg enable;"
  puts $channel "  always @(*) if (!CLK) enable = ENA | SE;"
  puts $channel "  assign GCLK = CLK & enable;"
  puts $channel "endmodule"
}

# Give the tap cells empty modules
foreach cell $physical {
  puts $channel "module $cell;"
  puts $channel "endmodule"
}
close $channel
file delete $models.logic
puts "models: [llength $logic] logic cells, [llength $gates] clock gates and [llength $physical] physical cells in $models"
