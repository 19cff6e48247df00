# top level; limits from the specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# key link: the parser drives from its last match stage
[[timing.port]]
name = "key*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "result*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# two keys per cycle under even load, both streams together
[[goal]]
figure = "bench_keys_per_kcycle"
min = 2000

# at most 33 cycles without contention at 32 ranges
[[goal]]
figure = "bench_latency_cycles"
max = 33

# die around four banks at 52% and the search partition at 54% with channels of 8 to 12 um
# (the 2:1 die of 391.632 x 195.816 um = 76,688 um2 after clock gating), with 1.7% for rounding
[[goal]]
figure = "die_area_um2"
max = 78000
