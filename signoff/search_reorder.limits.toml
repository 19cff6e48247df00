# search-and-reorder partition: placed once; limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.0

# outline at 54% utilization after clock gating: two register files and about 5,550 um2 of
# routed cells in 1,195 sites by 636 rows (64.962 x 171.72 um = 11,155 um2), with the band of
# 1.5 points and 1% for rounding
[[goal]]
figure = "die_area_um2"
max = 11500
