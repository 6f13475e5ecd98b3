include = ["signoff/latdec.limits.toml"]
design = "design.json"

[vars]
reference = "build/pins/reference.odb"
layout = "build/flow/final.odb"

[files]
odb = "$layout"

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
start = "$reference"
keep = ["pins", "pin_order", "outline"]
reason = "the chip's top level takes a new release without change only if every pin keeps its layer, shape and place"
