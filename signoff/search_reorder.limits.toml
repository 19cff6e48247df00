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

# outline at 54% utilization: two register files and about 6,290 um2 of routed cells in
# 1,343 sites by 646 rows (12,725 um2 as routed at 32 ranges), with 1% for rounding
[[goal]]
figure = "die_area_um2"
max = 12850
