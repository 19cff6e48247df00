include = "signoff/search_reorder.limits.toml"
name = "search_reorder-square"
design = "designs/search_reorder_square.json"

[files]
synth = "build/square/search_reorder/synth.v"
def = "build/square/search_reorder/final.def"
gds = "build/square/search_reorder/final.gds"


# key window of the workload, 4,000 core cycles from the 600th edge after the keys start at
# 20,346.235 ns, counted at the simulated 0.910 ns because the testbench rounds the half period
# to 1 ps (make power-window derives it again from a traced RTL run)
[power]
from_ns = 20891.325
to_ns = 24531.325


# the 1.1 GHz grade: clk_core at 909 ps in function mode, so that a run at 1,000 ps fails
[[goal]]
figure = "period_ns"
max = 0.909

# clock gating: register power in the key window at release 2.1 plus 5% (4.014 mW in run r22),
# and clock power at the square's own first layout plus 5% (2.519 mW in run r28h), so that a run
# that loses a gate fails. The strip's clock tree carries 41,067 um of wire against 34,245 um in
# the 2:1 partition for the same registers and gates, and its gated subtrees 0.497 against
# 0.304 mW, so the 2:1 bound of 2.441 mW is not met (README, section Open items).
[[goal]]
figure = "clock_power_mw"
max = 2.645

[[goal]]
figure = "sequential_power_mw"
max = 4.215

[[mode]]
name = "func"
sdc = ["flow/square/constraints/search_reorder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/square/constraints/search_reorder_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# simulated by the top's testbench, in which the partition stands
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# channel budgets of the partition: a top pipeline flop in the channel on the other side
# of every port (derivation in the specification, section Partition budgets)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# channel budgets of the square (specification, section Partition budgets of the square): keys,
# bank results, landing credits, register bus and reset keep three segments in and two out,
# dispatch, queue credits and the output buses cross one channel
[[timing.port]]
name = "key*"
input_ns = [0.0, 0.32]
output_ns = [-0.035, 0.23]

[[timing.port]]
name = "bank*_result*"
input_ns = [0.0, 0.32]
output_ns = [-0.035, 0.23]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.32]
output_ns = [-0.035, 0.23]

[[timing.port]]
name = "imbalance"
output_ns = [-0.035, 0.23]

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.32]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.175]
output_ns = [-0.035, 0.155]
