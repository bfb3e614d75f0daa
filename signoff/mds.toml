include = ["signoff/mds.limits.toml", "signoff/mds.power.toml"]
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[files]
synth = "build/flow/synth/mds.v"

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
