include = "signoff/lookup_bank.limits.toml"
name = "lookup_bank-square"
design = "designs/lookup_bank_square.json"

[files]
synth = "build/square/lookup_bank/synth.v"
def = "build/square/lookup_bank/final.def"
gds = "build/square/lookup_bank/final.gds"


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

# clock gating: clock and register power in the key window at release 2.1 plus 5% (1.036 and
# 1.216 mW in run r22), so that a run that loses a gate fails
[[goal]]
figure = "clock_power_mw"
max = 1.088

[[goal]]
figure = "sequential_power_mw"
max = 1.277

[[mode]]
name = "func"
sdc = ["flow/square/constraints/lookup_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/square/constraints/lookup_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# simulated by the top's testbench, in which the bank stands
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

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

# channel budgets of the square (specification, section Partition budgets of the square): the
# result bus, landing credits, node bus and reset keep three segments in and two out, the dispatch
# bus and queue credits cross one channel
[[timing.port]]
name = "result*"
input_ns = [0.0, 0.32]
output_ns = [-0.035, 0.23]

[[timing.port]]
name = "node_*"
input_ns = [0.0, 0.32]
output_ns = [-0.035, 0.23]

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.32]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.175]
output_ns = [-0.035, 0.155]

[[allow]]
what = "unread_input"
names = ["dispatch0_data[14]", "dispatch1_data[14]"]
reason = "the last walk bit selects only a child of level 5, and level 5 has none; internal prefixes use at most three bits of a nibble"
