include = "signoff/mds.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
