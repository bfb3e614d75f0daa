include = ["signoff/mds.limits.toml", "signoff/mds.power.toml"]
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[files]
synth = "build/flow/synth/mds.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode every scan flop takes SI, so rst_n reaches no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and eight chains are stitched after global placement"

# own checks, each planted with a fault that it must catch
[[fault]]
patch = "tests/faults/four_state_unreset_rdata_valid.patch"
command = "make four-state"
says = "FOUR-STATE FAIL"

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
