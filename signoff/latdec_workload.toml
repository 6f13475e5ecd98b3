# Power over the whole workload run, for the logic power target. The block's own configuration
# takes power and IR drop over sustained decode alone.
include = ["signoff/latdec.limits.toml", "signoff/latdec_power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/latdec_func.sdc", "flow/sdc/latdec_scan.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/latdec_tb_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/latdec_tb_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/latdec_tb_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low in the RTL until then"
