kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["feat_*", "skip_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the standard cells' power is judged over the full-load window that the testbench's
# workload prints
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[power.macro_mw]
fakeram_256x64 = 4.0
fakeram_256x128 = 6.0
fakeregfile_64x64 = 3.0

[[goal]]
figure = "pixel_cycles_at_4_lanes"
value = "bench_pixel_cycles * bench_lanes / 4"
max = 1120

[[goal]]
figure = "die_area_um2"
min = 26943
max = 26944

# release 1.3: standard-cell power over the full-load window, at most 85% of release 1.1's
# 21.144 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.97
