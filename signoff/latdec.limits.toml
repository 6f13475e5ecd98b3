kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.port]]
name = ["bs_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["hp_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["ft_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.645]
output_ns = [0.0, 0.645]

[[timing.port]]
name = ["lat_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "tile_cycles_at_4_lanes"
value = "bench_tile_cycles * bench_lanes / 4"
max = 4200

[[goal]]
figure = "die_area_um2"
max = 41842
