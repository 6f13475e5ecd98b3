include = ["signoff/latdec.limits.toml", "signoff/latdec_power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/latdec_func.sdc", "flow/sdc/latdec_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/latdec_shift.sdc", "flow/sdc/latdec_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/latdec_capture.sdc", "flow/sdc/latdec_scan.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/latdec_bist.sdc", "flow/sdc/latdec_scan.sdc"]

# POWER AND IR DROP
# The specification's IR limit holds at 1.25 times the power of sustained decode, so power and
# drop are taken over the workload's back-to-back tiles, which the bench prints as figures.
[power]
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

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

# SCAN OUTPUTS
# The stitcher ends every chain on a clk flop, so scan_out needs no crossing entry.

# TEST MODE RESETS
# In shift and capture the reset ports drive the domain resets directly, past the chains.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode hands each reset port straight to its domain so that the tester controls the resets"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "each reset port enters its domain's reset_sync chain, and reg_rst_n also enters one in clk that holds the core side of the register crossing"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP directly and is released while tms is high, so the TAP stays in Test-Logic-Reset"

# REGISTER PORT HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request_reg", "u_reg_if.core_done_reg"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.held_we_reg", "u_reg_if.held_addr*", "u_reg_if.held_wdata*", "table_wt_wdata*", "table_cdf_wdata*", "u_reg_if.core_rdata*"]
reason = "register fields, staging words and read data are held while the request or acknowledge level that the other side synchronises is high"

# DECODE ENABLE
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.ctrl_enable_reg"]
reason = "CTRL.ENABLE is a level that the core samples through sync_2ff"

# MEMORY SELF-TEST
[[crossing]]
scheme = "synchroniser"
from = ["mbist_run_reg"]
reason = "MBIST_RUN request level from tck into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_reg", "u_mbist.fail_any_reg", "u_mbist.g_compare*.fail_bit_reg"]
reason = "each status bit is synchronised into tck within one clk period, and DONE rises two clk cycles after fail_any and three after the last fail bit"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low in the RTL until then"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches where a chain passes between clk and reg_clk"
