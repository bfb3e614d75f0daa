# Synthesis

yosys -import
source flow/platform.tcl
set out_dir $build_dir/synth
file mkdir $out_dir

# Read cells and RAM as black boxes at the slow corner
set slow_libs [corner_libs SS]
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

# Read the RTL in the order of design.json
set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
read_slang --top $design --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# Keep the RAMs and the divider gate where a unit leaves them unread
setattr -set keep 1 t:fakeram_256x128 t:ICGx2_ASAP7_75t_L

# Flatten with the instance paths that the constraints and sign-off name
scratchpad -set flatten.separator /
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name every register bit after the signal it holds
splitnets
renames -wire t:*DFF*

# Infer clock gates on shared enables
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4
yosys cd $design
set gates 0
foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
  set gate [string range $gate [string length $design/] end]
  if {![string match {*u_clk_rst/u_icg/u_cell} $gate]} {
    connect -port $gate SE scan_en
    incr gates
  }
}
yosys cd ..
puts "synth: $gates inferred clock gates take their test enable from scan_en"

# Collect the cells that mapping must not use
set dont_use_args {}
foreach cell [concat $dont_use_cells $flow_dont_use {ICG* SDF* TIEHI* TIELO*}] {
  lappend dont_use_args -dont_use $cell
}

# Map registers to plain LVT flops, which the scan stage swaps for scan flops
set flop_lib [lsearch -inline $slow_libs *SEQ_LVT_SS*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the slow corner
# The 1,000 ps target is the core period less a scan flop's clock-to-output and
# setup, the uncertainty and the derate.
set lib_args {}
foreach lib [lsearch -all -inline -not $slow_libs *fakeram*] {
  lappend lib_args -liberty $lib
}
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints
abc -D 1000 -constr $out_dir/abc.constr {*}$lib_args {*}$dont_use_args

# Tie constants and buffer feed-through nets
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Check and report
tee -o $out_dir/check.txt check -mapped -assert
tee -o $out_dir/stat.txt stat {*}$lib_args
proc count_cells {selection} {
  return [llength [split [string trim [tee -q -s result.string select -list $selection]] "\n"]]
}
set cells [count_cells t:*]
set macros [count_cells t:fakeram_256x128]
set flops [count_cells t:DFF*]
set gates [count_cells t:ICG*]
set channel [open $out_dir/stat.txt r]
regexp {Chip area for module '\\mds': ([\d.]+)} [read $channel] -> area
close $channel
puts [format "synth: %d instances (%d cells and %d RAMs), %d flops, %d clock gates, cell area %.0f um2" \
  $cells [expr {$cells - $macros}] $macros $flops $gates $area]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
