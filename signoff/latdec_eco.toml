include = ["signoff/latdec.limits.toml"]
design = "design.json"

[vars]
eco_odb = "build/flow/metal_eco/final.odb"
start_odb = "build/eco/start.odb"

[files]
odb = "$eco_odb"

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/latdec_tb_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/latdec_tb_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/latdec_tb_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[frozen]
start = "$start_odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell, its place and the fill"
