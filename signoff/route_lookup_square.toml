# the [power] feed points under the bumps of the square die, committed (make PRODUCT=square
# route_lookup.write-sources) so that CI reads this configuration without building the top
include = ["signoff/route_lookup.limits.toml", "flow/square/route_lookup/sources.toml"]
name = "route_lookup-square"
design = "designs/route_lookup_square.json"
# the top's drc and lvs read the partitions' layouts flat, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/square/route_lookup/synth.v"
def = "build/square/route_lookup/final.def"
gds = "build/square/route_lookup/final.gds"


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

[[mode]]
name = "func"
sdc = ["flow/constraints/route_lookup_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/route_lookup_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "lookup_bank"
lef = "build/square/route_lookup/blocks/lookup_bank.lef"
gds = "build/square/lookup_bank/final.gds"
lib = { slow = "build/square/lookup_bank/views/lookup_bank_slow.lib", typical = "build/square/lookup_bank/views/lookup_bank_typical.lib", fast = "build/square/lookup_bank/views/lookup_bank_fast.lib" }
report = "build/square/signoff/lookup_bank/report.json"

[[macro]]
name = "search_reorder"
lef = "build/square/route_lookup/blocks/search_reorder.lef"
gds = "build/square/search_reorder/final.gds"
lib = { slow = "build/square/search_reorder/views/search_reorder_slow.lib", typical = "build/square/search_reorder/views/search_reorder_typical.lib", fast = "build/square/search_reorder/views/search_reorder_fast.lib" }
report = "build/square/signoff/search_reorder/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the slave serves every transfer as a single word access, so burst type, protection and the sequential bit of the transfer type change nothing (Interface chapter, register bus)"

# ports outside the locked function-mode budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "key*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "result*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
to = ["u_ahb_slave.*", "u_fabric_crossing.u_address_gate.*", "u_fabric_crossing.u_data_gate.*"]
reason = "the fabric reset pin stops the AHB slave's use of the bus from the moment it falls, ahead of the synchronized reset: no transfer starts, no request rises, and the held address, held data and IRQ_ENABLE load nothing (the clock gates of the held address and data take it at their enables); a flop or clock gate that it reaches close to an edge may resolve late, and the synchronized reset clears the slave at the third fabric edge after the fall (Specification, Resets); the testbench's resets runs meet a register write with a fabric reset in each of its fabric cycles"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
reason = "each reset enters two-flop synchronizers with an asynchronous clear, the core reset in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_fabric_crossing.acknowledge"]
reason = "four-phase handshake of the register crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_pipeline.control_out[1]"]
reason = "imbalance flag, a level that changes only at the end of a load window"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_crossing.held_address", "u_fabric_crossing.held_write", "u_fabric_crossing.held_data"]
reason = "held by the fabric side from before the request until the acknowledge, and taken by the core only through the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_crossing.response_data"]
reason = "held by the core side from before the acknowledge, and read by the fabric only once the synchronized acknowledge is seen"
