kind = "block"
kit = "asap7"
cells = 64000                  # planned size, from the trial synthesis at open-object capacity 128
# 1 GHz speed grade: the base's limits with a clk_core period of 1 ns and its throughput

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_2048x39 = 3.0, fakeram7_256x256 = 4.0, fakeregfile_64x64 = 1.0 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["clk_core", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = ["pix_*", "col_*"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["pt_*", "rec_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_profile_cycles"
max = 16384

[[goal]]
figure = "bench_max_point_latency"
max = 26

[[goal]]
figure = "point_latency_spread"
value = "bench_max_point_latency - bench_min_point_latency"
max = 0

[[goal]]
figure = "die_area_um2"
min = 71400
max = 71450

[[goal]]
figure = "profiles_per_s"
value = "1000000000 / (period_ns * bench_profile_cycles)"
min = 61000
