include = ["signoff/mds.limits.toml", "signoff/mds.power.toml"]

# The patched copy's RTL and testbench, written by make eco-copy
design = "build/eco/design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[vars]
flow = "build/eco/flow"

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

# release 1.1's final database is the start of the ECO
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 400

# each new bench check fails on a planted fault of the patched copy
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
