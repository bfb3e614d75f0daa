#!/bin/bash
# Scan shift simulation of mds

set -u

design=${1:-build/flow/placed.odb}
reference=${2:-build/flow/stitched.odb}
out_dir=${3:-build/scan_shift}
lib_dir=${SCAN_LIB_DIR:-build/flow/lib}
openroad="openroad -no_init -exit"
start=$(date +%s)
mkdir -p "$out_dir"

fail() {
  echo "SCAN-SHIFT FAIL: $1"
  exit 1
}

step() {
  echo "scan-shift: $1 ($(( $(date +%s) - start )) s)"
}

# Write the netlist, unless one is given
case "$design" in
  *.odb)
    netlist=$out_dir/mds.v
    step "writing the netlist of $design"
    SCAN_DATABASE=$design SCAN_NETLIST=$netlist $openroad tests/scan/netlist.tcl > "$out_dir/netlist.log" 2>&1 \
      || { tail -20 "$out_dir/netlist.log"; fail "no netlist from $design"; }
    ;;
  *)
    netlist=$design
    step "netlist $netlist"
    ;;
esac

# Trace the chains as stitched
step "tracing the chains of $reference"
SCAN_REFERENCE=$reference SCAN_CHAINS=$out_dir/chains.txt $openroad tests/scan/chains.tcl > "$out_dir/chains.log" 2>&1 \
  || { tail -20 "$out_dir/chains.log"; fail "cannot trace the chains of $reference"; }
grep '^chains:' "$out_dir/chains.log"

# Generate the cell models
step "generating cell models from $lib_dir"
SCAN_NETLIST=$netlist SCAN_MODELS=$out_dir/cells.v SCAN_LIB_DIR=$lib_dir yosys -q -c tests/scan/cell_models.tcl \
  > "$out_dir/models.log" 2>&1 || { cat "$out_dir/models.log"; fail "no cell models"; }
grep '^models:' "$out_dir/models.log"

# Build the shift bench in Verilator
# Compile the C++ at -O0, which builds in a third of the time and still shifts in a second.
step "building the shift bench in Verilator"
rm -rf "$out_dir/obj"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb -Mdir "$out_dir/obj" \
  "$netlist" "$out_dir/cells.v" tb/models/fakeram_256x128.sv tests/scan/scan_shift_tb.sv \
  > "$out_dir/verilate.log" 2>&1 || { grep -m 20 '%Error' "$out_dir/verilate.log"; fail "Verilator could not build the bench"; }

# Shift every chain
step "shifting"
"$out_dir/obj/Vscan_shift_tb" +chains="$out_dir/chains.txt" 2>&1 | grep -v '^- ' | tee "$out_dir/shift.log"
shift_verdict=$(grep -E '^SHIFT (PASS|FAIL)' "$out_dir/shift.log" | tail -1)

# Check the functional reset on the same netlist with four-state values
step "checking the reset with scan_en low in Icarus"
if ! iverilog -g2012 -o "$out_dir/reset.vvp" -s mds_four_state_tb \
  "$netlist" "$out_dir/cells.v" tb/models/fakeram_256x128.sv tb/mds_four_state_tb.sv > "$out_dir/reset_compile.log" 2>&1; then
  grep -m 20 -i error "$out_dir/reset_compile.log"
  fail "Icarus could not compile the reset check"
fi
vvp -n "$out_dir/reset.vvp" | sed 's/^four-state:/scan-reset:/; s/^FOUR-STATE /RESET /' | tee "$out_dir/reset.log"
reset_verdict=$(grep -E '^RESET (PASS|FAIL)' "$out_dir/reset.log" | tail -1)

# Report
step "done"
if [ "$shift_verdict" != "SHIFT PASS" ]; then
  shift_verdict=${shift_verdict:-SHIFT FAIL: the shift ended without a verdict}
  fail "${shift_verdict#SHIFT FAIL: }"
fi
if [ "$reset_verdict" != "RESET PASS" ]; then
  reset_verdict=${reset_verdict:-RESET FAIL: the reset check ended without a verdict}
  fail "reset check, ${reset_verdict#RESET FAIL: }"
fi
echo "SCAN-SHIFT PASS"
