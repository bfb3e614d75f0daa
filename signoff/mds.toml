include = ["signoff/mds.limits.toml", "signoff/mds.power.toml"]

# The patched copy's RTL and testbench, written by make eco-copy
design = "build/eco/design.json"

# Every time-out four times the default: test=worst runs 3.4 million cycles, and
# on the final netlist one seed had reached 1.4 million when the gate-level run
# stopped at the default 20 minutes
patience = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/mds.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mds_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the two-flop synchronizer u_clk_rst/u_rst_sync"


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and eight chains are stitched after global placement"

# ports that the specification fixes
[[allow]]
what = "constant_output"
names = ["e*_cost_data[13]", "e*_cost_data[14]", "e*_cost_data[15]", "e*_cost_data[29]", "e*_cost_data[30]", "e*_cost_data[31]", "e*_cost_data[45]", "e*_cost_data[46]", "e*_cost_data[47]", "e*_cost_data[61]", "e*_cost_data[62]", "e*_cost_data[63]", "e*_cost_data[77]", "e*_cost_data[78]", "e*_cost_data[79]", "e*_cost_data[93]", "e*_cost_data[94]", "e*_cost_data[95]", "e*_cost_data[109]", "e*_cost_data[110]", "e*_cost_data[111]", "e*_cost_data[125]", "e*_cost_data[126]", "e*_cost_data[127]"]
reason = "a cost is at most 7,680, so bits 15:13 of every 16-bit cost field are always 0"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp[0]"]
reason = "every write answers OKAY, and a read answers OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are whole 32-bit words at word addresses, writes ignore the strobes, and no writable field lies above bit 15"

# own checks, each planted with a fault that it must catch
[[fault]]
patch = "tests/faults/four_state_unreset_rdata_valid.patch"
command = "cd build/eco/src && tb/four_state.sh rtl ../fault_four_state"
says = "FOUR-STATE FAIL"
needs = ["build/eco/src/design.json"]

[[fault]]
patch = "tests/faults/unit_copy_own_mode.patch"
command = "cd build/eco/src && tb/unit_checks.sh rtl ../fault_unit_checks"
says = "copy pulses in a superblock"
needs = ["build/eco/src/design.json"]

[[fault]]
patch = "tests/faults/sched_start_busy_unit.patch"
command = "cd build/eco/src && tb/unit_checks.sh rtl ../fault_unit_checks"
says = "start in phase"
needs = ["build/eco/src/design.json"]

[[fault]]
name = "banned_cell"
build = "FAULT_SOURCE=build/flow/placed.odb FAULT_TARGET=build/flow/placed.odb openroad -no_init -exit tests/faults/banned_cell.tcl"
command = "CHECK_DATABASE=build/flow/placed.odb CHECK_CELL_LISTS=build/flow/cells openroad -no_init -exit scripts/check_cells.tcl"
says = "cells: FAIL, banned instances"
needs = ["build/flow/placed.odb"]

[[fault]]
name = "scan_chain_skip"
build = "FAULT_SOURCE=build/flow/placed.odb FAULT_TARGET=build/flow/placed.odb openroad -no_init -exit tests/faults/scan_chain_skip.tcl"
command = "SCAN_LIB_DIR=build/flow/lib tests/scan/scan_shift.sh build/flow/placed.odb build/flow/stitched.odb build/scan_fault"
says = "SCAN-SHIFT FAIL"
needs = ["build/flow/placed.odb", "build/flow/stitched.odb", "build/flow/lib/*.lib"]

# each bench check of STATE.SLOT_FULL and ID fails on a planted fault of the patched copy
[[fault]]
patch = "tests/faults/slot_full_version.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_full_bit_order.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_full_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_full_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_full_rst_n.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_full_early_publish.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_full_early_rise.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_full_late_rise.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_full_early_fall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_full_late_fall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_full_lanes.patch"
fails = "bench"

# the adaptation-order cases fail on the held-word flags of releases 1.0 to 1.2
[[fault]]
patch = "tests/faults/adapt_rate_stale_flags.patch"
fails = "bench"

# test=worst misses the superblock bound when a one-column row starts unheld
[[fault]]
patch = "tests/faults/one_column_start_unheld.patch"
fails = "bench"

# the earlier-rows cases in test=edges fail when a first row trails the row before it alone
[[fault]]
patch = "tests/faults/first_row_previous_only.patch"
fails = "bench"
