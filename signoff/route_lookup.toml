include = "signoff/route_lookup.limits.toml"
design = "designs/route_lookup.json"
# the top's drc and lvs read the partitions' layouts flat, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/route_lookup/synth.v"
def = "build/route_lookup/final.def"
gds = "build/route_lookup/final.gds"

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
lef = "build/route_lookup/blocks/lookup_bank.lef"
gds = "build/lookup_bank/final.gds"
lib = { slow = "build/lookup_bank/views/lookup_bank_slow.lib", typical = "build/lookup_bank/views/lookup_bank_typical.lib", fast = "build/lookup_bank/views/lookup_bank_fast.lib" }

[[macro]]
name = "search_reorder"
lef = "build/route_lookup/blocks/search_reorder.lef"
gds = "build/search_reorder/final.gds"
lib = { slow = "build/search_reorder/views/search_reorder_slow.lib", typical = "build/search_reorder/views/search_reorder_typical.lib", fast = "build/search_reorder/views/search_reorder_fast.lib" }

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

# feed points every 2 um on the M9 straps under 16 um bumps, 50 um apart for each rail,
# written by flow/scripts/power_sources.py from the routed DEF
[power]
sources.VDD = [["M9", 20.216, 17.0], ["M9", 20.216, 19.0], ["M9", 20.216, 21.0], ["M9", 20.216, 23.0], ["M9", 20.216, 25.0], ["M9", 20.216, 27.0], ["M9", 20.216, 29.0], ["M9", 20.216, 31.0], ["M9", 20.216, 33.0], ["M9", 20.216, 67.0], ["M9", 20.216, 69.0], ["M9", 20.216, 71.0], ["M9", 20.216, 73.0], ["M9", 20.216, 75.0], ["M9", 20.216, 77.0], ["M9", 20.216, 79.0], ["M9", 20.216, 81.0], ["M9", 20.216, 83.0], ["M9", 20.216, 117.0], ["M9", 20.216, 119.0], ["M9", 20.216, 121.0], ["M9", 20.216, 123.0], ["M9", 20.216, 125.0], ["M9", 20.216, 127.0], ["M9", 20.216, 129.0], ["M9", 20.216, 131.0], ["M9", 20.216, 133.0], ["M9", 20.216, 167.0], ["M9", 20.216, 169.0], ["M9", 20.216, 171.0], ["M9", 20.216, 173.0], ["M9", 20.216, 175.0], ["M9", 20.216, 177.0], ["M9", 20.216, 179.0], ["M9", 20.216, 181.0], ["M9", 20.216, 183.0], ["M9", 26.216, 17.0], ["M9", 26.216, 19.0], ["M9", 26.216, 21.0], ["M9", 26.216, 23.0], ["M9", 26.216, 25.0], ["M9", 26.216, 27.0], ["M9", 26.216, 29.0], ["M9", 26.216, 31.0], ["M9", 26.216, 33.0], ["M9", 26.216, 67.0], ["M9", 26.216, 69.0], ["M9", 26.216, 71.0], ["M9", 26.216, 73.0], ["M9", 26.216, 75.0], ["M9", 26.216, 77.0], ["M9", 26.216, 79.0], ["M9", 26.216, 81.0], ["M9", 26.216, 83.0], ["M9", 26.216, 117.0], ["M9", 26.216, 119.0], ["M9", 26.216, 121.0], ["M9", 26.216, 123.0], ["M9", 26.216, 125.0], ["M9", 26.216, 127.0], ["M9", 26.216, 129.0], ["M9", 26.216, 131.0], ["M9", 26.216, 133.0], ["M9", 26.216, 167.0], ["M9", 26.216, 169.0], ["M9", 26.216, 171.0], ["M9", 26.216, 173.0], ["M9", 26.216, 175.0], ["M9", 26.216, 177.0], ["M9", 26.216, 179.0], ["M9", 26.216, 181.0], ["M9", 26.216, 183.0], ["M9", 32.216, 17.0], ["M9", 32.216, 19.0], ["M9", 32.216, 21.0], ["M9", 32.216, 23.0], ["M9", 32.216, 25.0], ["M9", 32.216, 27.0], ["M9", 32.216, 29.0], ["M9", 32.216, 31.0], ["M9", 32.216, 33.0], ["M9", 32.216, 67.0], ["M9", 32.216, 69.0], ["M9", 32.216, 71.0], ["M9", 32.216, 73.0], ["M9", 32.216, 75.0], ["M9", 32.216, 77.0], ["M9", 32.216, 79.0], ["M9", 32.216, 81.0], ["M9", 32.216, 83.0], ["M9", 32.216, 117.0], ["M9", 32.216, 119.0], ["M9", 32.216, 121.0], ["M9", 32.216, 123.0], ["M9", 32.216, 125.0], ["M9", 32.216, 127.0], ["M9", 32.216, 129.0], ["M9", 32.216, 131.0], ["M9", 32.216, 133.0], ["M9", 32.216, 167.0], ["M9", 32.216, 169.0], ["M9", 32.216, 171.0], ["M9", 32.216, 173.0], ["M9", 32.216, 175.0], ["M9", 32.216, 177.0], ["M9", 32.216, 179.0], ["M9", 32.216, 181.0], ["M9", 32.216, 183.0], ["M9", 68.216, 17.0], ["M9", 68.216, 19.0], ["M9", 68.216, 21.0], ["M9", 68.216, 23.0], ["M9", 68.216, 25.0], ["M9", 68.216, 27.0], ["M9", 68.216, 29.0], ["M9", 68.216, 31.0], ["M9", 68.216, 33.0], ["M9", 68.216, 67.0], ["M9", 68.216, 69.0], ["M9", 68.216, 71.0], ["M9", 68.216, 73.0], ["M9", 68.216, 75.0], ["M9", 68.216, 77.0], ["M9", 68.216, 79.0], ["M9", 68.216, 81.0], ["M9", 68.216, 83.0], ["M9", 68.216, 117.0], ["M9", 68.216, 119.0], ["M9", 68.216, 121.0], ["M9", 68.216, 123.0], ["M9", 68.216, 125.0], ["M9", 68.216, 127.0], ["M9", 68.216, 129.0], ["M9", 68.216, 131.0], ["M9", 68.216, 133.0], ["M9", 68.216, 167.0], ["M9", 68.216, 169.0], ["M9", 68.216, 171.0], ["M9", 68.216, 173.0], ["M9", 68.216, 175.0], ["M9", 68.216, 177.0], ["M9", 68.216, 179.0], ["M9", 68.216, 181.0], ["M9", 68.216, 183.0], ["M9", 74.216, 17.0], ["M9", 74.216, 19.0], ["M9", 74.216, 21.0], ["M9", 74.216, 23.0], ["M9", 74.216, 25.0], ["M9", 74.216, 27.0], ["M9", 74.216, 29.0], ["M9", 74.216, 31.0], ["M9", 74.216, 33.0], ["M9", 74.216, 67.0], ["M9", 74.216, 69.0], ["M9", 74.216, 71.0], ["M9", 74.216, 73.0], ["M9", 74.216, 75.0], ["M9", 74.216, 77.0], ["M9", 74.216, 79.0], ["M9", 74.216, 81.0], ["M9", 74.216, 83.0], ["M9", 74.216, 117.0], ["M9", 74.216, 119.0], ["M9", 74.216, 121.0], ["M9", 74.216, 123.0], ["M9", 74.216, 125.0], ["M9", 74.216, 127.0], ["M9", 74.216, 129.0], ["M9", 74.216, 131.0], ["M9", 74.216, 133.0], ["M9", 74.216, 167.0], ["M9", 74.216, 169.0], ["M9", 74.216, 171.0], ["M9", 74.216, 173.0], ["M9", 74.216, 175.0], ["M9", 74.216, 177.0], ["M9", 74.216, 179.0], ["M9", 74.216, 181.0], ["M9", 74.216, 183.0], ["M9", 80.216, 17.0], ["M9", 80.216, 19.0], ["M9", 80.216, 21.0], ["M9", 80.216, 23.0], ["M9", 80.216, 25.0], ["M9", 80.216, 27.0], ["M9", 80.216, 29.0], ["M9", 80.216, 31.0], ["M9", 80.216, 33.0], ["M9", 80.216, 67.0], ["M9", 80.216, 69.0], ["M9", 80.216, 71.0], ["M9", 80.216, 73.0], ["M9", 80.216, 75.0], ["M9", 80.216, 77.0], ["M9", 80.216, 79.0], ["M9", 80.216, 81.0], ["M9", 80.216, 83.0], ["M9", 80.216, 117.0], ["M9", 80.216, 119.0], ["M9", 80.216, 121.0], ["M9", 80.216, 123.0], ["M9", 80.216, 125.0], ["M9", 80.216, 127.0], ["M9", 80.216, 129.0], ["M9", 80.216, 131.0], ["M9", 80.216, 133.0], ["M9", 80.216, 167.0], ["M9", 80.216, 169.0], ["M9", 80.216, 171.0], ["M9", 80.216, 173.0], ["M9", 80.216, 175.0], ["M9", 80.216, 177.0], ["M9", 80.216, 179.0], ["M9", 80.216, 181.0], ["M9", 80.216, 183.0], ["M9", 116.216, 17.0], ["M9", 116.216, 19.0], ["M9", 116.216, 21.0], ["M9", 116.216, 23.0], ["M9", 116.216, 25.0], ["M9", 116.216, 27.0], ["M9", 116.216, 29.0], ["M9", 116.216, 31.0], ["M9", 116.216, 33.0], ["M9", 116.216, 67.0], ["M9", 116.216, 69.0], ["M9", 116.216, 71.0], ["M9", 116.216, 73.0], ["M9", 116.216, 75.0], ["M9", 116.216, 77.0], ["M9", 116.216, 79.0], ["M9", 116.216, 81.0], ["M9", 116.216, 83.0], ["M9", 116.216, 117.0], ["M9", 116.216, 119.0], ["M9", 116.216, 121.0], ["M9", 116.216, 123.0], ["M9", 116.216, 125.0], ["M9", 116.216, 127.0], ["M9", 116.216, 129.0], ["M9", 116.216, 131.0], ["M9", 116.216, 133.0], ["M9", 116.216, 167.0], ["M9", 116.216, 169.0], ["M9", 116.216, 171.0], ["M9", 116.216, 173.0], ["M9", 116.216, 175.0], ["M9", 116.216, 177.0], ["M9", 116.216, 179.0], ["M9", 116.216, 181.0], ["M9", 116.216, 183.0], ["M9", 122.216, 17.0], ["M9", 122.216, 19.0], ["M9", 122.216, 21.0], ["M9", 122.216, 23.0], ["M9", 122.216, 25.0], ["M9", 122.216, 27.0], ["M9", 122.216, 29.0], ["M9", 122.216, 31.0], ["M9", 122.216, 33.0], ["M9", 122.216, 67.0], ["M9", 122.216, 69.0], ["M9", 122.216, 71.0], ["M9", 122.216, 73.0], ["M9", 122.216, 75.0], ["M9", 122.216, 77.0], ["M9", 122.216, 79.0], ["M9", 122.216, 81.0], ["M9", 122.216, 83.0], ["M9", 122.216, 117.0], ["M9", 122.216, 119.0], ["M9", 122.216, 121.0], ["M9", 122.216, 123.0], ["M9", 122.216, 125.0], ["M9", 122.216, 127.0], ["M9", 122.216, 129.0], ["M9", 122.216, 131.0], ["M9", 122.216, 133.0], ["M9", 122.216, 167.0], ["M9", 122.216, 169.0], ["M9", 122.216, 171.0], ["M9", 122.216, 173.0], ["M9", 122.216, 175.0], ["M9", 122.216, 177.0], ["M9", 122.216, 179.0], ["M9", 122.216, 181.0], ["M9", 122.216, 183.0], ["M9", 128.216, 17.0], ["M9", 128.216, 19.0], ["M9", 128.216, 21.0], ["M9", 128.216, 23.0], ["M9", 128.216, 25.0], ["M9", 128.216, 27.0], ["M9", 128.216, 29.0], ["M9", 128.216, 31.0], ["M9", 128.216, 33.0], ["M9", 128.216, 67.0], ["M9", 128.216, 69.0], ["M9", 128.216, 71.0], ["M9", 128.216, 73.0], ["M9", 128.216, 75.0], ["M9", 128.216, 77.0], ["M9", 128.216, 79.0], ["M9", 128.216, 81.0], ["M9", 128.216, 83.0], ["M9", 128.216, 117.0], ["M9", 128.216, 119.0], ["M9", 128.216, 121.0], ["M9", 128.216, 123.0], ["M9", 128.216, 125.0], ["M9", 128.216, 127.0], ["M9", 128.216, 129.0], ["M9", 128.216, 131.0], ["M9", 128.216, 133.0], ["M9", 128.216, 167.0], ["M9", 128.216, 169.0], ["M9", 128.216, 171.0], ["M9", 128.216, 173.0], ["M9", 128.216, 175.0], ["M9", 128.216, 177.0], ["M9", 128.216, 179.0], ["M9", 128.216, 181.0], ["M9", 128.216, 183.0], ["M9", 170.216, 17.0], ["M9", 170.216, 19.0], ["M9", 170.216, 21.0], ["M9", 170.216, 23.0], ["M9", 170.216, 25.0], ["M9", 170.216, 27.0], ["M9", 170.216, 29.0], ["M9", 170.216, 31.0], ["M9", 170.216, 33.0], ["M9", 170.216, 67.0], ["M9", 170.216, 69.0], ["M9", 170.216, 71.0], ["M9", 170.216, 73.0], ["M9", 170.216, 75.0], ["M9", 170.216, 77.0], ["M9", 170.216, 79.0], ["M9", 170.216, 81.0], ["M9", 170.216, 83.0], ["M9", 170.216, 117.0], ["M9", 170.216, 119.0], ["M9", 170.216, 121.0], ["M9", 170.216, 123.0], ["M9", 170.216, 125.0], ["M9", 170.216, 127.0], ["M9", 170.216, 129.0], ["M9", 170.216, 131.0], ["M9", 170.216, 133.0], ["M9", 170.216, 167.0], ["M9", 170.216, 169.0], ["M9", 170.216, 171.0], ["M9", 170.216, 173.0], ["M9", 170.216, 175.0], ["M9", 170.216, 177.0], ["M9", 170.216, 179.0], ["M9", 170.216, 181.0], ["M9", 170.216, 183.0], ["M9", 176.216, 17.0], ["M9", 176.216, 19.0], ["M9", 176.216, 21.0], ["M9", 176.216, 23.0], ["M9", 176.216, 25.0], ["M9", 176.216, 27.0], ["M9", 176.216, 29.0], ["M9", 176.216, 31.0], ["M9", 176.216, 33.0], ["M9", 176.216, 67.0], ["M9", 176.216, 69.0], ["M9", 176.216, 71.0], ["M9", 176.216, 73.0], ["M9", 176.216, 75.0], ["M9", 176.216, 77.0], ["M9", 176.216, 79.0], ["M9", 176.216, 81.0], ["M9", 176.216, 83.0], ["M9", 176.216, 117.0], ["M9", 176.216, 119.0], ["M9", 176.216, 121.0], ["M9", 176.216, 123.0], ["M9", 176.216, 125.0], ["M9", 176.216, 127.0], ["M9", 176.216, 129.0], ["M9", 176.216, 131.0], ["M9", 176.216, 133.0], ["M9", 176.216, 167.0], ["M9", 176.216, 169.0], ["M9", 176.216, 171.0], ["M9", 176.216, 173.0], ["M9", 176.216, 175.0], ["M9", 176.216, 177.0], ["M9", 176.216, 179.0], ["M9", 176.216, 181.0], ["M9", 176.216, 183.0], ["M9", 182.216, 17.0], ["M9", 182.216, 19.0], ["M9", 182.216, 21.0], ["M9", 182.216, 23.0], ["M9", 182.216, 25.0], ["M9", 182.216, 27.0], ["M9", 182.216, 29.0], ["M9", 182.216, 31.0], ["M9", 182.216, 33.0], ["M9", 182.216, 67.0], ["M9", 182.216, 69.0], ["M9", 182.216, 71.0], ["M9", 182.216, 73.0], ["M9", 182.216, 75.0], ["M9", 182.216, 77.0], ["M9", 182.216, 79.0], ["M9", 182.216, 81.0], ["M9", 182.216, 83.0], ["M9", 182.216, 117.0], ["M9", 182.216, 119.0], ["M9", 182.216, 121.0], ["M9", 182.216, 123.0], ["M9", 182.216, 125.0], ["M9", 182.216, 127.0], ["M9", 182.216, 129.0], ["M9", 182.216, 131.0], ["M9", 182.216, 133.0], ["M9", 182.216, 167.0], ["M9", 182.216, 169.0], ["M9", 182.216, 171.0], ["M9", 182.216, 173.0], ["M9", 182.216, 175.0], ["M9", 182.216, 177.0], ["M9", 182.216, 179.0], ["M9", 182.216, 181.0], ["M9", 182.216, 183.0], ["M9", 218.216, 17.0], ["M9", 218.216, 19.0], ["M9", 218.216, 21.0], ["M9", 218.216, 23.0], ["M9", 218.216, 25.0], ["M9", 218.216, 27.0], ["M9", 218.216, 29.0], ["M9", 218.216, 31.0], ["M9", 218.216, 33.0], ["M9", 218.216, 67.0], ["M9", 218.216, 69.0], ["M9", 218.216, 71.0], ["M9", 218.216, 73.0], ["M9", 218.216, 75.0], ["M9", 218.216, 77.0], ["M9", 218.216, 79.0], ["M9", 218.216, 81.0], ["M9", 218.216, 83.0], ["M9", 218.216, 117.0], ["M9", 218.216, 119.0], ["M9", 218.216, 121.0], ["M9", 218.216, 123.0], ["M9", 218.216, 125.0], ["M9", 218.216, 127.0], ["M9", 218.216, 129.0], ["M9", 218.216, 131.0], ["M9", 218.216, 133.0], ["M9", 218.216, 167.0], ["M9", 218.216, 169.0], ["M9", 218.216, 171.0], ["M9", 218.216, 173.0], ["M9", 218.216, 175.0], ["M9", 218.216, 177.0], ["M9", 218.216, 179.0], ["M9", 218.216, 181.0], ["M9", 218.216, 183.0], ["M9", 224.216, 17.0], ["M9", 224.216, 19.0], ["M9", 224.216, 21.0], ["M9", 224.216, 23.0], ["M9", 224.216, 25.0], ["M9", 224.216, 27.0], ["M9", 224.216, 29.0], ["M9", 224.216, 31.0], ["M9", 224.216, 33.0], ["M9", 224.216, 67.0], ["M9", 224.216, 69.0], ["M9", 224.216, 71.0], ["M9", 224.216, 73.0], ["M9", 224.216, 75.0], ["M9", 224.216, 77.0], ["M9", 224.216, 79.0], ["M9", 224.216, 81.0], ["M9", 224.216, 83.0], ["M9", 224.216, 117.0], ["M9", 224.216, 119.0], ["M9", 224.216, 121.0], ["M9", 224.216, 123.0], ["M9", 224.216, 125.0], ["M9", 224.216, 127.0], ["M9", 224.216, 129.0], ["M9", 224.216, 131.0], ["M9", 224.216, 133.0], ["M9", 224.216, 167.0], ["M9", 224.216, 169.0], ["M9", 224.216, 171.0], ["M9", 224.216, 173.0], ["M9", 224.216, 175.0], ["M9", 224.216, 177.0], ["M9", 224.216, 179.0], ["M9", 224.216, 181.0], ["M9", 224.216, 183.0], ["M9", 230.216, 17.0], ["M9", 230.216, 19.0], ["M9", 230.216, 21.0], ["M9", 230.216, 23.0], ["M9", 230.216, 25.0], ["M9", 230.216, 27.0], ["M9", 230.216, 29.0], ["M9", 230.216, 31.0], ["M9", 230.216, 33.0], ["M9", 230.216, 67.0], ["M9", 230.216, 69.0], ["M9", 230.216, 71.0], ["M9", 230.216, 73.0], ["M9", 230.216, 75.0], ["M9", 230.216, 77.0], ["M9", 230.216, 79.0], ["M9", 230.216, 81.0], ["M9", 230.216, 83.0], ["M9", 230.216, 117.0], ["M9", 230.216, 119.0], ["M9", 230.216, 121.0], ["M9", 230.216, 123.0], ["M9", 230.216, 125.0], ["M9", 230.216, 127.0], ["M9", 230.216, 129.0], ["M9", 230.216, 131.0], ["M9", 230.216, 133.0], ["M9", 230.216, 167.0], ["M9", 230.216, 169.0], ["M9", 230.216, 171.0], ["M9", 230.216, 173.0], ["M9", 230.216, 175.0], ["M9", 230.216, 177.0], ["M9", 230.216, 179.0], ["M9", 230.216, 181.0], ["M9", 230.216, 183.0], ["M9", 266.216, 17.0], ["M9", 266.216, 19.0], ["M9", 266.216, 21.0], ["M9", 266.216, 23.0], ["M9", 266.216, 25.0], ["M9", 266.216, 27.0], ["M9", 266.216, 29.0], ["M9", 266.216, 31.0], ["M9", 266.216, 33.0], ["M9", 266.216, 67.0], ["M9", 266.216, 69.0], ["M9", 266.216, 71.0], ["M9", 266.216, 73.0], ["M9", 266.216, 75.0], ["M9", 266.216, 77.0], ["M9", 266.216, 79.0], ["M9", 266.216, 81.0], ["M9", 266.216, 83.0], ["M9", 266.216, 117.0], ["M9", 266.216, 119.0], ["M9", 266.216, 121.0], ["M9", 266.216, 123.0], ["M9", 266.216, 125.0], ["M9", 266.216, 127.0], ["M9", 266.216, 129.0], ["M9", 266.216, 131.0], ["M9", 266.216, 133.0], ["M9", 266.216, 167.0], ["M9", 266.216, 169.0], ["M9", 266.216, 171.0], ["M9", 266.216, 173.0], ["M9", 266.216, 175.0], ["M9", 266.216, 177.0], ["M9", 266.216, 179.0], ["M9", 266.216, 181.0], ["M9", 266.216, 183.0], ["M9", 272.216, 17.0], ["M9", 272.216, 19.0], ["M9", 272.216, 21.0], ["M9", 272.216, 23.0], ["M9", 272.216, 25.0], ["M9", 272.216, 27.0], ["M9", 272.216, 29.0], ["M9", 272.216, 31.0], ["M9", 272.216, 33.0], ["M9", 272.216, 67.0], ["M9", 272.216, 69.0], ["M9", 272.216, 71.0], ["M9", 272.216, 73.0], ["M9", 272.216, 75.0], ["M9", 272.216, 77.0], ["M9", 272.216, 79.0], ["M9", 272.216, 81.0], ["M9", 272.216, 83.0], ["M9", 272.216, 117.0], ["M9", 272.216, 119.0], ["M9", 272.216, 121.0], ["M9", 272.216, 123.0], ["M9", 272.216, 125.0], ["M9", 272.216, 127.0], ["M9", 272.216, 129.0], ["M9", 272.216, 131.0], ["M9", 272.216, 133.0], ["M9", 272.216, 167.0], ["M9", 272.216, 169.0], ["M9", 272.216, 171.0], ["M9", 272.216, 173.0], ["M9", 272.216, 175.0], ["M9", 272.216, 177.0], ["M9", 272.216, 179.0], ["M9", 272.216, 181.0], ["M9", 272.216, 183.0], ["M9", 278.216, 17.0], ["M9", 278.216, 19.0], ["M9", 278.216, 21.0], ["M9", 278.216, 23.0], ["M9", 278.216, 25.0], ["M9", 278.216, 27.0], ["M9", 278.216, 29.0], ["M9", 278.216, 31.0], ["M9", 278.216, 33.0], ["M9", 278.216, 67.0], ["M9", 278.216, 69.0], ["M9", 278.216, 71.0], ["M9", 278.216, 73.0], ["M9", 278.216, 75.0], ["M9", 278.216, 77.0], ["M9", 278.216, 79.0], ["M9", 278.216, 81.0], ["M9", 278.216, 83.0], ["M9", 278.216, 117.0], ["M9", 278.216, 119.0], ["M9", 278.216, 121.0], ["M9", 278.216, 123.0], ["M9", 278.216, 125.0], ["M9", 278.216, 127.0], ["M9", 278.216, 129.0], ["M9", 278.216, 131.0], ["M9", 278.216, 133.0], ["M9", 278.216, 167.0], ["M9", 278.216, 169.0], ["M9", 278.216, 171.0], ["M9", 278.216, 173.0], ["M9", 278.216, 175.0], ["M9", 278.216, 177.0], ["M9", 278.216, 179.0], ["M9", 278.216, 181.0], ["M9", 278.216, 183.0], ["M9", 320.216, 17.0], ["M9", 320.216, 19.0], ["M9", 320.216, 21.0], ["M9", 320.216, 23.0], ["M9", 320.216, 25.0], ["M9", 320.216, 27.0], ["M9", 320.216, 29.0], ["M9", 320.216, 31.0], ["M9", 320.216, 33.0], ["M9", 320.216, 67.0], ["M9", 320.216, 69.0], ["M9", 320.216, 71.0], ["M9", 320.216, 73.0], ["M9", 320.216, 75.0], ["M9", 320.216, 77.0], ["M9", 320.216, 79.0], ["M9", 320.216, 81.0], ["M9", 320.216, 83.0], ["M9", 320.216, 117.0], ["M9", 320.216, 119.0], ["M9", 320.216, 121.0], ["M9", 320.216, 123.0], ["M9", 320.216, 125.0], ["M9", 320.216, 127.0], ["M9", 320.216, 129.0], ["M9", 320.216, 131.0], ["M9", 320.216, 133.0], ["M9", 320.216, 167.0], ["M9", 320.216, 169.0], ["M9", 320.216, 171.0], ["M9", 320.216, 173.0], ["M9", 320.216, 175.0], ["M9", 320.216, 177.0], ["M9", 320.216, 179.0], ["M9", 320.216, 181.0], ["M9", 320.216, 183.0], ["M9", 326.216, 17.0], ["M9", 326.216, 19.0], ["M9", 326.216, 21.0], ["M9", 326.216, 23.0], ["M9", 326.216, 25.0], ["M9", 326.216, 27.0], ["M9", 326.216, 29.0], ["M9", 326.216, 31.0], ["M9", 326.216, 33.0], ["M9", 326.216, 67.0], ["M9", 326.216, 69.0], ["M9", 326.216, 71.0], ["M9", 326.216, 73.0], ["M9", 326.216, 75.0], ["M9", 326.216, 77.0], ["M9", 326.216, 79.0], ["M9", 326.216, 81.0], ["M9", 326.216, 83.0], ["M9", 326.216, 117.0], ["M9", 326.216, 119.0], ["M9", 326.216, 121.0], ["M9", 326.216, 123.0], ["M9", 326.216, 125.0], ["M9", 326.216, 127.0], ["M9", 326.216, 129.0], ["M9", 326.216, 131.0], ["M9", 326.216, 133.0], ["M9", 326.216, 167.0], ["M9", 326.216, 169.0], ["M9", 326.216, 171.0], ["M9", 326.216, 173.0], ["M9", 326.216, 175.0], ["M9", 326.216, 177.0], ["M9", 326.216, 179.0], ["M9", 326.216, 181.0], ["M9", 326.216, 183.0], ["M9", 332.216, 17.0], ["M9", 332.216, 19.0], ["M9", 332.216, 21.0], ["M9", 332.216, 23.0], ["M9", 332.216, 25.0], ["M9", 332.216, 27.0], ["M9", 332.216, 29.0], ["M9", 332.216, 31.0], ["M9", 332.216, 33.0], ["M9", 332.216, 67.0], ["M9", 332.216, 69.0], ["M9", 332.216, 71.0], ["M9", 332.216, 73.0], ["M9", 332.216, 75.0], ["M9", 332.216, 77.0], ["M9", 332.216, 79.0], ["M9", 332.216, 81.0], ["M9", 332.216, 83.0], ["M9", 332.216, 117.0], ["M9", 332.216, 119.0], ["M9", 332.216, 121.0], ["M9", 332.216, 123.0], ["M9", 332.216, 125.0], ["M9", 332.216, 127.0], ["M9", 332.216, 129.0], ["M9", 332.216, 131.0], ["M9", 332.216, 133.0], ["M9", 332.216, 167.0], ["M9", 332.216, 169.0], ["M9", 332.216, 171.0], ["M9", 332.216, 173.0], ["M9", 332.216, 175.0], ["M9", 332.216, 177.0], ["M9", 332.216, 179.0], ["M9", 332.216, 181.0], ["M9", 332.216, 183.0], ["M9", 368.216, 17.0], ["M9", 368.216, 19.0], ["M9", 368.216, 21.0], ["M9", 368.216, 23.0], ["M9", 368.216, 25.0], ["M9", 368.216, 27.0], ["M9", 368.216, 29.0], ["M9", 368.216, 31.0], ["M9", 368.216, 33.0], ["M9", 368.216, 67.0], ["M9", 368.216, 69.0], ["M9", 368.216, 71.0], ["M9", 368.216, 73.0], ["M9", 368.216, 75.0], ["M9", 368.216, 77.0], ["M9", 368.216, 79.0], ["M9", 368.216, 81.0], ["M9", 368.216, 83.0], ["M9", 368.216, 117.0], ["M9", 368.216, 119.0], ["M9", 368.216, 121.0], ["M9", 368.216, 123.0], ["M9", 368.216, 125.0], ["M9", 368.216, 127.0], ["M9", 368.216, 129.0], ["M9", 368.216, 131.0], ["M9", 368.216, 133.0], ["M9", 368.216, 167.0], ["M9", 368.216, 169.0], ["M9", 368.216, 171.0], ["M9", 368.216, 173.0], ["M9", 368.216, 175.0], ["M9", 368.216, 177.0], ["M9", 368.216, 179.0], ["M9", 368.216, 181.0], ["M9", 368.216, 183.0], ["M9", 374.216, 17.0], ["M9", 374.216, 19.0], ["M9", 374.216, 21.0], ["M9", 374.216, 23.0], ["M9", 374.216, 25.0], ["M9", 374.216, 27.0], ["M9", 374.216, 29.0], ["M9", 374.216, 31.0], ["M9", 374.216, 33.0], ["M9", 374.216, 67.0], ["M9", 374.216, 69.0], ["M9", 374.216, 71.0], ["M9", 374.216, 73.0], ["M9", 374.216, 75.0], ["M9", 374.216, 77.0], ["M9", 374.216, 79.0], ["M9", 374.216, 81.0], ["M9", 374.216, 83.0], ["M9", 374.216, 117.0], ["M9", 374.216, 119.0], ["M9", 374.216, 121.0], ["M9", 374.216, 123.0], ["M9", 374.216, 125.0], ["M9", 374.216, 127.0], ["M9", 374.216, 129.0], ["M9", 374.216, 131.0], ["M9", 374.216, 133.0], ["M9", 374.216, 167.0], ["M9", 374.216, 169.0], ["M9", 374.216, 171.0], ["M9", 374.216, 173.0], ["M9", 374.216, 175.0], ["M9", 374.216, 177.0], ["M9", 374.216, 179.0], ["M9", 374.216, 181.0], ["M9", 374.216, 183.0], ["M9", 380.216, 17.0], ["M9", 380.216, 19.0], ["M9", 380.216, 21.0], ["M9", 380.216, 23.0], ["M9", 380.216, 25.0], ["M9", 380.216, 27.0], ["M9", 380.216, 29.0], ["M9", 380.216, 31.0], ["M9", 380.216, 33.0], ["M9", 380.216, 67.0], ["M9", 380.216, 69.0], ["M9", 380.216, 71.0], ["M9", 380.216, 73.0], ["M9", 380.216, 75.0], ["M9", 380.216, 77.0], ["M9", 380.216, 79.0], ["M9", 380.216, 81.0], ["M9", 380.216, 83.0], ["M9", 380.216, 117.0], ["M9", 380.216, 119.0], ["M9", 380.216, 121.0], ["M9", 380.216, 123.0], ["M9", 380.216, 125.0], ["M9", 380.216, 127.0], ["M9", 380.216, 129.0], ["M9", 380.216, 131.0], ["M9", 380.216, 133.0], ["M9", 380.216, 167.0], ["M9", 380.216, 169.0], ["M9", 380.216, 171.0], ["M9", 380.216, 173.0], ["M9", 380.216, 175.0], ["M9", 380.216, 177.0], ["M9", 380.216, 179.0], ["M9", 380.216, 181.0], ["M9", 380.216, 183.0]]
sources.VSS = [["M9", 41.216, 17.0], ["M9", 41.216, 19.0], ["M9", 41.216, 21.0], ["M9", 41.216, 23.0], ["M9", 41.216, 25.0], ["M9", 41.216, 27.0], ["M9", 41.216, 29.0], ["M9", 41.216, 31.0], ["M9", 41.216, 33.0], ["M9", 41.216, 67.0], ["M9", 41.216, 69.0], ["M9", 41.216, 71.0], ["M9", 41.216, 73.0], ["M9", 41.216, 75.0], ["M9", 41.216, 77.0], ["M9", 41.216, 79.0], ["M9", 41.216, 81.0], ["M9", 41.216, 83.0], ["M9", 41.216, 117.0], ["M9", 41.216, 119.0], ["M9", 41.216, 121.0], ["M9", 41.216, 123.0], ["M9", 41.216, 125.0], ["M9", 41.216, 127.0], ["M9", 41.216, 129.0], ["M9", 41.216, 131.0], ["M9", 41.216, 133.0], ["M9", 41.216, 167.0], ["M9", 41.216, 169.0], ["M9", 41.216, 171.0], ["M9", 41.216, 173.0], ["M9", 41.216, 175.0], ["M9", 41.216, 177.0], ["M9", 41.216, 179.0], ["M9", 41.216, 181.0], ["M9", 41.216, 183.0], ["M9", 47.216, 17.0], ["M9", 47.216, 19.0], ["M9", 47.216, 21.0], ["M9", 47.216, 23.0], ["M9", 47.216, 25.0], ["M9", 47.216, 27.0], ["M9", 47.216, 29.0], ["M9", 47.216, 31.0], ["M9", 47.216, 33.0], ["M9", 47.216, 67.0], ["M9", 47.216, 69.0], ["M9", 47.216, 71.0], ["M9", 47.216, 73.0], ["M9", 47.216, 75.0], ["M9", 47.216, 77.0], ["M9", 47.216, 79.0], ["M9", 47.216, 81.0], ["M9", 47.216, 83.0], ["M9", 47.216, 117.0], ["M9", 47.216, 119.0], ["M9", 47.216, 121.0], ["M9", 47.216, 123.0], ["M9", 47.216, 125.0], ["M9", 47.216, 127.0], ["M9", 47.216, 129.0], ["M9", 47.216, 131.0], ["M9", 47.216, 133.0], ["M9", 47.216, 167.0], ["M9", 47.216, 169.0], ["M9", 47.216, 171.0], ["M9", 47.216, 173.0], ["M9", 47.216, 175.0], ["M9", 47.216, 177.0], ["M9", 47.216, 179.0], ["M9", 47.216, 181.0], ["M9", 47.216, 183.0], ["M9", 53.216, 17.0], ["M9", 53.216, 19.0], ["M9", 53.216, 21.0], ["M9", 53.216, 23.0], ["M9", 53.216, 25.0], ["M9", 53.216, 27.0], ["M9", 53.216, 29.0], ["M9", 53.216, 31.0], ["M9", 53.216, 33.0], ["M9", 53.216, 67.0], ["M9", 53.216, 69.0], ["M9", 53.216, 71.0], ["M9", 53.216, 73.0], ["M9", 53.216, 75.0], ["M9", 53.216, 77.0], ["M9", 53.216, 79.0], ["M9", 53.216, 81.0], ["M9", 53.216, 83.0], ["M9", 53.216, 117.0], ["M9", 53.216, 119.0], ["M9", 53.216, 121.0], ["M9", 53.216, 123.0], ["M9", 53.216, 125.0], ["M9", 53.216, 127.0], ["M9", 53.216, 129.0], ["M9", 53.216, 131.0], ["M9", 53.216, 133.0], ["M9", 53.216, 167.0], ["M9", 53.216, 169.0], ["M9", 53.216, 171.0], ["M9", 53.216, 173.0], ["M9", 53.216, 175.0], ["M9", 53.216, 177.0], ["M9", 53.216, 179.0], ["M9", 53.216, 181.0], ["M9", 53.216, 183.0], ["M9", 95.216, 17.0], ["M9", 95.216, 19.0], ["M9", 95.216, 21.0], ["M9", 95.216, 23.0], ["M9", 95.216, 25.0], ["M9", 95.216, 27.0], ["M9", 95.216, 29.0], ["M9", 95.216, 31.0], ["M9", 95.216, 33.0], ["M9", 95.216, 67.0], ["M9", 95.216, 69.0], ["M9", 95.216, 71.0], ["M9", 95.216, 73.0], ["M9", 95.216, 75.0], ["M9", 95.216, 77.0], ["M9", 95.216, 79.0], ["M9", 95.216, 81.0], ["M9", 95.216, 83.0], ["M9", 95.216, 117.0], ["M9", 95.216, 119.0], ["M9", 95.216, 121.0], ["M9", 95.216, 123.0], ["M9", 95.216, 125.0], ["M9", 95.216, 127.0], ["M9", 95.216, 129.0], ["M9", 95.216, 131.0], ["M9", 95.216, 133.0], ["M9", 95.216, 167.0], ["M9", 95.216, 169.0], ["M9", 95.216, 171.0], ["M9", 95.216, 173.0], ["M9", 95.216, 175.0], ["M9", 95.216, 177.0], ["M9", 95.216, 179.0], ["M9", 95.216, 181.0], ["M9", 95.216, 183.0], ["M9", 101.216, 17.0], ["M9", 101.216, 19.0], ["M9", 101.216, 21.0], ["M9", 101.216, 23.0], ["M9", 101.216, 25.0], ["M9", 101.216, 27.0], ["M9", 101.216, 29.0], ["M9", 101.216, 31.0], ["M9", 101.216, 33.0], ["M9", 101.216, 67.0], ["M9", 101.216, 69.0], ["M9", 101.216, 71.0], ["M9", 101.216, 73.0], ["M9", 101.216, 75.0], ["M9", 101.216, 77.0], ["M9", 101.216, 79.0], ["M9", 101.216, 81.0], ["M9", 101.216, 83.0], ["M9", 101.216, 117.0], ["M9", 101.216, 119.0], ["M9", 101.216, 121.0], ["M9", 101.216, 123.0], ["M9", 101.216, 125.0], ["M9", 101.216, 127.0], ["M9", 101.216, 129.0], ["M9", 101.216, 131.0], ["M9", 101.216, 133.0], ["M9", 101.216, 167.0], ["M9", 101.216, 169.0], ["M9", 101.216, 171.0], ["M9", 101.216, 173.0], ["M9", 101.216, 175.0], ["M9", 101.216, 177.0], ["M9", 101.216, 179.0], ["M9", 101.216, 181.0], ["M9", 101.216, 183.0], ["M9", 107.216, 17.0], ["M9", 107.216, 19.0], ["M9", 107.216, 21.0], ["M9", 107.216, 23.0], ["M9", 107.216, 25.0], ["M9", 107.216, 27.0], ["M9", 107.216, 29.0], ["M9", 107.216, 31.0], ["M9", 107.216, 33.0], ["M9", 107.216, 67.0], ["M9", 107.216, 69.0], ["M9", 107.216, 71.0], ["M9", 107.216, 73.0], ["M9", 107.216, 75.0], ["M9", 107.216, 77.0], ["M9", 107.216, 79.0], ["M9", 107.216, 81.0], ["M9", 107.216, 83.0], ["M9", 107.216, 117.0], ["M9", 107.216, 119.0], ["M9", 107.216, 121.0], ["M9", 107.216, 123.0], ["M9", 107.216, 125.0], ["M9", 107.216, 127.0], ["M9", 107.216, 129.0], ["M9", 107.216, 131.0], ["M9", 107.216, 133.0], ["M9", 107.216, 167.0], ["M9", 107.216, 169.0], ["M9", 107.216, 171.0], ["M9", 107.216, 173.0], ["M9", 107.216, 175.0], ["M9", 107.216, 177.0], ["M9", 107.216, 179.0], ["M9", 107.216, 181.0], ["M9", 107.216, 183.0], ["M9", 143.216, 17.0], ["M9", 143.216, 19.0], ["M9", 143.216, 21.0], ["M9", 143.216, 23.0], ["M9", 143.216, 25.0], ["M9", 143.216, 27.0], ["M9", 143.216, 29.0], ["M9", 143.216, 31.0], ["M9", 143.216, 33.0], ["M9", 143.216, 67.0], ["M9", 143.216, 69.0], ["M9", 143.216, 71.0], ["M9", 143.216, 73.0], ["M9", 143.216, 75.0], ["M9", 143.216, 77.0], ["M9", 143.216, 79.0], ["M9", 143.216, 81.0], ["M9", 143.216, 83.0], ["M9", 143.216, 117.0], ["M9", 143.216, 119.0], ["M9", 143.216, 121.0], ["M9", 143.216, 123.0], ["M9", 143.216, 125.0], ["M9", 143.216, 127.0], ["M9", 143.216, 129.0], ["M9", 143.216, 131.0], ["M9", 143.216, 133.0], ["M9", 143.216, 167.0], ["M9", 143.216, 169.0], ["M9", 143.216, 171.0], ["M9", 143.216, 173.0], ["M9", 143.216, 175.0], ["M9", 143.216, 177.0], ["M9", 143.216, 179.0], ["M9", 143.216, 181.0], ["M9", 143.216, 183.0], ["M9", 149.216, 17.0], ["M9", 149.216, 19.0], ["M9", 149.216, 21.0], ["M9", 149.216, 23.0], ["M9", 149.216, 25.0], ["M9", 149.216, 27.0], ["M9", 149.216, 29.0], ["M9", 149.216, 31.0], ["M9", 149.216, 33.0], ["M9", 149.216, 67.0], ["M9", 149.216, 69.0], ["M9", 149.216, 71.0], ["M9", 149.216, 73.0], ["M9", 149.216, 75.0], ["M9", 149.216, 77.0], ["M9", 149.216, 79.0], ["M9", 149.216, 81.0], ["M9", 149.216, 83.0], ["M9", 149.216, 117.0], ["M9", 149.216, 119.0], ["M9", 149.216, 121.0], ["M9", 149.216, 123.0], ["M9", 149.216, 125.0], ["M9", 149.216, 127.0], ["M9", 149.216, 129.0], ["M9", 149.216, 131.0], ["M9", 149.216, 133.0], ["M9", 149.216, 167.0], ["M9", 149.216, 169.0], ["M9", 149.216, 171.0], ["M9", 149.216, 173.0], ["M9", 149.216, 175.0], ["M9", 149.216, 177.0], ["M9", 149.216, 179.0], ["M9", 149.216, 181.0], ["M9", 149.216, 183.0], ["M9", 155.216, 17.0], ["M9", 155.216, 19.0], ["M9", 155.216, 21.0], ["M9", 155.216, 23.0], ["M9", 155.216, 25.0], ["M9", 155.216, 27.0], ["M9", 155.216, 29.0], ["M9", 155.216, 31.0], ["M9", 155.216, 33.0], ["M9", 155.216, 67.0], ["M9", 155.216, 69.0], ["M9", 155.216, 71.0], ["M9", 155.216, 73.0], ["M9", 155.216, 75.0], ["M9", 155.216, 77.0], ["M9", 155.216, 79.0], ["M9", 155.216, 81.0], ["M9", 155.216, 83.0], ["M9", 155.216, 117.0], ["M9", 155.216, 119.0], ["M9", 155.216, 121.0], ["M9", 155.216, 123.0], ["M9", 155.216, 125.0], ["M9", 155.216, 127.0], ["M9", 155.216, 129.0], ["M9", 155.216, 131.0], ["M9", 155.216, 133.0], ["M9", 155.216, 167.0], ["M9", 155.216, 169.0], ["M9", 155.216, 171.0], ["M9", 155.216, 173.0], ["M9", 155.216, 175.0], ["M9", 155.216, 177.0], ["M9", 155.216, 179.0], ["M9", 155.216, 181.0], ["M9", 155.216, 183.0], ["M9", 191.216, 17.0], ["M9", 191.216, 19.0], ["M9", 191.216, 21.0], ["M9", 191.216, 23.0], ["M9", 191.216, 25.0], ["M9", 191.216, 27.0], ["M9", 191.216, 29.0], ["M9", 191.216, 31.0], ["M9", 191.216, 33.0], ["M9", 191.216, 67.0], ["M9", 191.216, 69.0], ["M9", 191.216, 71.0], ["M9", 191.216, 73.0], ["M9", 191.216, 75.0], ["M9", 191.216, 77.0], ["M9", 191.216, 79.0], ["M9", 191.216, 81.0], ["M9", 191.216, 83.0], ["M9", 191.216, 117.0], ["M9", 191.216, 119.0], ["M9", 191.216, 121.0], ["M9", 191.216, 123.0], ["M9", 191.216, 125.0], ["M9", 191.216, 127.0], ["M9", 191.216, 129.0], ["M9", 191.216, 131.0], ["M9", 191.216, 133.0], ["M9", 191.216, 167.0], ["M9", 191.216, 169.0], ["M9", 191.216, 171.0], ["M9", 191.216, 173.0], ["M9", 191.216, 175.0], ["M9", 191.216, 177.0], ["M9", 191.216, 179.0], ["M9", 191.216, 181.0], ["M9", 191.216, 183.0], ["M9", 197.216, 17.0], ["M9", 197.216, 19.0], ["M9", 197.216, 21.0], ["M9", 197.216, 23.0], ["M9", 197.216, 25.0], ["M9", 197.216, 27.0], ["M9", 197.216, 29.0], ["M9", 197.216, 31.0], ["M9", 197.216, 33.0], ["M9", 197.216, 67.0], ["M9", 197.216, 69.0], ["M9", 197.216, 71.0], ["M9", 197.216, 73.0], ["M9", 197.216, 75.0], ["M9", 197.216, 77.0], ["M9", 197.216, 79.0], ["M9", 197.216, 81.0], ["M9", 197.216, 83.0], ["M9", 197.216, 117.0], ["M9", 197.216, 119.0], ["M9", 197.216, 121.0], ["M9", 197.216, 123.0], ["M9", 197.216, 125.0], ["M9", 197.216, 127.0], ["M9", 197.216, 129.0], ["M9", 197.216, 131.0], ["M9", 197.216, 133.0], ["M9", 197.216, 167.0], ["M9", 197.216, 169.0], ["M9", 197.216, 171.0], ["M9", 197.216, 173.0], ["M9", 197.216, 175.0], ["M9", 197.216, 177.0], ["M9", 197.216, 179.0], ["M9", 197.216, 181.0], ["M9", 197.216, 183.0], ["M9", 203.216, 17.0], ["M9", 203.216, 19.0], ["M9", 203.216, 21.0], ["M9", 203.216, 23.0], ["M9", 203.216, 25.0], ["M9", 203.216, 27.0], ["M9", 203.216, 29.0], ["M9", 203.216, 31.0], ["M9", 203.216, 33.0], ["M9", 203.216, 67.0], ["M9", 203.216, 69.0], ["M9", 203.216, 71.0], ["M9", 203.216, 73.0], ["M9", 203.216, 75.0], ["M9", 203.216, 77.0], ["M9", 203.216, 79.0], ["M9", 203.216, 81.0], ["M9", 203.216, 83.0], ["M9", 203.216, 117.0], ["M9", 203.216, 119.0], ["M9", 203.216, 121.0], ["M9", 203.216, 123.0], ["M9", 203.216, 125.0], ["M9", 203.216, 127.0], ["M9", 203.216, 129.0], ["M9", 203.216, 131.0], ["M9", 203.216, 133.0], ["M9", 203.216, 167.0], ["M9", 203.216, 169.0], ["M9", 203.216, 171.0], ["M9", 203.216, 173.0], ["M9", 203.216, 175.0], ["M9", 203.216, 177.0], ["M9", 203.216, 179.0], ["M9", 203.216, 181.0], ["M9", 203.216, 183.0], ["M9", 245.216, 17.0], ["M9", 245.216, 19.0], ["M9", 245.216, 21.0], ["M9", 245.216, 23.0], ["M9", 245.216, 25.0], ["M9", 245.216, 27.0], ["M9", 245.216, 29.0], ["M9", 245.216, 31.0], ["M9", 245.216, 33.0], ["M9", 245.216, 67.0], ["M9", 245.216, 69.0], ["M9", 245.216, 71.0], ["M9", 245.216, 73.0], ["M9", 245.216, 75.0], ["M9", 245.216, 77.0], ["M9", 245.216, 79.0], ["M9", 245.216, 81.0], ["M9", 245.216, 83.0], ["M9", 245.216, 117.0], ["M9", 245.216, 119.0], ["M9", 245.216, 121.0], ["M9", 245.216, 123.0], ["M9", 245.216, 125.0], ["M9", 245.216, 127.0], ["M9", 245.216, 129.0], ["M9", 245.216, 131.0], ["M9", 245.216, 133.0], ["M9", 245.216, 167.0], ["M9", 245.216, 169.0], ["M9", 245.216, 171.0], ["M9", 245.216, 173.0], ["M9", 245.216, 175.0], ["M9", 245.216, 177.0], ["M9", 245.216, 179.0], ["M9", 245.216, 181.0], ["M9", 245.216, 183.0], ["M9", 251.216, 17.0], ["M9", 251.216, 19.0], ["M9", 251.216, 21.0], ["M9", 251.216, 23.0], ["M9", 251.216, 25.0], ["M9", 251.216, 27.0], ["M9", 251.216, 29.0], ["M9", 251.216, 31.0], ["M9", 251.216, 33.0], ["M9", 251.216, 67.0], ["M9", 251.216, 69.0], ["M9", 251.216, 71.0], ["M9", 251.216, 73.0], ["M9", 251.216, 75.0], ["M9", 251.216, 77.0], ["M9", 251.216, 79.0], ["M9", 251.216, 81.0], ["M9", 251.216, 83.0], ["M9", 251.216, 117.0], ["M9", 251.216, 119.0], ["M9", 251.216, 121.0], ["M9", 251.216, 123.0], ["M9", 251.216, 125.0], ["M9", 251.216, 127.0], ["M9", 251.216, 129.0], ["M9", 251.216, 131.0], ["M9", 251.216, 133.0], ["M9", 251.216, 167.0], ["M9", 251.216, 169.0], ["M9", 251.216, 171.0], ["M9", 251.216, 173.0], ["M9", 251.216, 175.0], ["M9", 251.216, 177.0], ["M9", 251.216, 179.0], ["M9", 251.216, 181.0], ["M9", 251.216, 183.0], ["M9", 257.216, 17.0], ["M9", 257.216, 19.0], ["M9", 257.216, 21.0], ["M9", 257.216, 23.0], ["M9", 257.216, 25.0], ["M9", 257.216, 27.0], ["M9", 257.216, 29.0], ["M9", 257.216, 31.0], ["M9", 257.216, 33.0], ["M9", 257.216, 67.0], ["M9", 257.216, 69.0], ["M9", 257.216, 71.0], ["M9", 257.216, 73.0], ["M9", 257.216, 75.0], ["M9", 257.216, 77.0], ["M9", 257.216, 79.0], ["M9", 257.216, 81.0], ["M9", 257.216, 83.0], ["M9", 257.216, 117.0], ["M9", 257.216, 119.0], ["M9", 257.216, 121.0], ["M9", 257.216, 123.0], ["M9", 257.216, 125.0], ["M9", 257.216, 127.0], ["M9", 257.216, 129.0], ["M9", 257.216, 131.0], ["M9", 257.216, 133.0], ["M9", 257.216, 167.0], ["M9", 257.216, 169.0], ["M9", 257.216, 171.0], ["M9", 257.216, 173.0], ["M9", 257.216, 175.0], ["M9", 257.216, 177.0], ["M9", 257.216, 179.0], ["M9", 257.216, 181.0], ["M9", 257.216, 183.0], ["M9", 293.216, 17.0], ["M9", 293.216, 19.0], ["M9", 293.216, 21.0], ["M9", 293.216, 23.0], ["M9", 293.216, 25.0], ["M9", 293.216, 27.0], ["M9", 293.216, 29.0], ["M9", 293.216, 31.0], ["M9", 293.216, 33.0], ["M9", 293.216, 67.0], ["M9", 293.216, 69.0], ["M9", 293.216, 71.0], ["M9", 293.216, 73.0], ["M9", 293.216, 75.0], ["M9", 293.216, 77.0], ["M9", 293.216, 79.0], ["M9", 293.216, 81.0], ["M9", 293.216, 83.0], ["M9", 293.216, 117.0], ["M9", 293.216, 119.0], ["M9", 293.216, 121.0], ["M9", 293.216, 123.0], ["M9", 293.216, 125.0], ["M9", 293.216, 127.0], ["M9", 293.216, 129.0], ["M9", 293.216, 131.0], ["M9", 293.216, 133.0], ["M9", 293.216, 167.0], ["M9", 293.216, 169.0], ["M9", 293.216, 171.0], ["M9", 293.216, 173.0], ["M9", 293.216, 175.0], ["M9", 293.216, 177.0], ["M9", 293.216, 179.0], ["M9", 293.216, 181.0], ["M9", 293.216, 183.0], ["M9", 299.216, 17.0], ["M9", 299.216, 19.0], ["M9", 299.216, 21.0], ["M9", 299.216, 23.0], ["M9", 299.216, 25.0], ["M9", 299.216, 27.0], ["M9", 299.216, 29.0], ["M9", 299.216, 31.0], ["M9", 299.216, 33.0], ["M9", 299.216, 67.0], ["M9", 299.216, 69.0], ["M9", 299.216, 71.0], ["M9", 299.216, 73.0], ["M9", 299.216, 75.0], ["M9", 299.216, 77.0], ["M9", 299.216, 79.0], ["M9", 299.216, 81.0], ["M9", 299.216, 83.0], ["M9", 299.216, 117.0], ["M9", 299.216, 119.0], ["M9", 299.216, 121.0], ["M9", 299.216, 123.0], ["M9", 299.216, 125.0], ["M9", 299.216, 127.0], ["M9", 299.216, 129.0], ["M9", 299.216, 131.0], ["M9", 299.216, 133.0], ["M9", 299.216, 167.0], ["M9", 299.216, 169.0], ["M9", 299.216, 171.0], ["M9", 299.216, 173.0], ["M9", 299.216, 175.0], ["M9", 299.216, 177.0], ["M9", 299.216, 179.0], ["M9", 299.216, 181.0], ["M9", 299.216, 183.0], ["M9", 305.216, 17.0], ["M9", 305.216, 19.0], ["M9", 305.216, 21.0], ["M9", 305.216, 23.0], ["M9", 305.216, 25.0], ["M9", 305.216, 27.0], ["M9", 305.216, 29.0], ["M9", 305.216, 31.0], ["M9", 305.216, 33.0], ["M9", 305.216, 67.0], ["M9", 305.216, 69.0], ["M9", 305.216, 71.0], ["M9", 305.216, 73.0], ["M9", 305.216, 75.0], ["M9", 305.216, 77.0], ["M9", 305.216, 79.0], ["M9", 305.216, 81.0], ["M9", 305.216, 83.0], ["M9", 305.216, 117.0], ["M9", 305.216, 119.0], ["M9", 305.216, 121.0], ["M9", 305.216, 123.0], ["M9", 305.216, 125.0], ["M9", 305.216, 127.0], ["M9", 305.216, 129.0], ["M9", 305.216, 131.0], ["M9", 305.216, 133.0], ["M9", 305.216, 167.0], ["M9", 305.216, 169.0], ["M9", 305.216, 171.0], ["M9", 305.216, 173.0], ["M9", 305.216, 175.0], ["M9", 305.216, 177.0], ["M9", 305.216, 179.0], ["M9", 305.216, 181.0], ["M9", 305.216, 183.0], ["M9", 341.216, 17.0], ["M9", 341.216, 19.0], ["M9", 341.216, 21.0], ["M9", 341.216, 23.0], ["M9", 341.216, 25.0], ["M9", 341.216, 27.0], ["M9", 341.216, 29.0], ["M9", 341.216, 31.0], ["M9", 341.216, 33.0], ["M9", 341.216, 67.0], ["M9", 341.216, 69.0], ["M9", 341.216, 71.0], ["M9", 341.216, 73.0], ["M9", 341.216, 75.0], ["M9", 341.216, 77.0], ["M9", 341.216, 79.0], ["M9", 341.216, 81.0], ["M9", 341.216, 83.0], ["M9", 341.216, 117.0], ["M9", 341.216, 119.0], ["M9", 341.216, 121.0], ["M9", 341.216, 123.0], ["M9", 341.216, 125.0], ["M9", 341.216, 127.0], ["M9", 341.216, 129.0], ["M9", 341.216, 131.0], ["M9", 341.216, 133.0], ["M9", 341.216, 167.0], ["M9", 341.216, 169.0], ["M9", 341.216, 171.0], ["M9", 341.216, 173.0], ["M9", 341.216, 175.0], ["M9", 341.216, 177.0], ["M9", 341.216, 179.0], ["M9", 341.216, 181.0], ["M9", 341.216, 183.0], ["M9", 347.216, 17.0], ["M9", 347.216, 19.0], ["M9", 347.216, 21.0], ["M9", 347.216, 23.0], ["M9", 347.216, 25.0], ["M9", 347.216, 27.0], ["M9", 347.216, 29.0], ["M9", 347.216, 31.0], ["M9", 347.216, 33.0], ["M9", 347.216, 67.0], ["M9", 347.216, 69.0], ["M9", 347.216, 71.0], ["M9", 347.216, 73.0], ["M9", 347.216, 75.0], ["M9", 347.216, 77.0], ["M9", 347.216, 79.0], ["M9", 347.216, 81.0], ["M9", 347.216, 83.0], ["M9", 347.216, 117.0], ["M9", 347.216, 119.0], ["M9", 347.216, 121.0], ["M9", 347.216, 123.0], ["M9", 347.216, 125.0], ["M9", 347.216, 127.0], ["M9", 347.216, 129.0], ["M9", 347.216, 131.0], ["M9", 347.216, 133.0], ["M9", 347.216, 167.0], ["M9", 347.216, 169.0], ["M9", 347.216, 171.0], ["M9", 347.216, 173.0], ["M9", 347.216, 175.0], ["M9", 347.216, 177.0], ["M9", 347.216, 179.0], ["M9", 347.216, 181.0], ["M9", 347.216, 183.0], ["M9", 353.216, 17.0], ["M9", 353.216, 19.0], ["M9", 353.216, 21.0], ["M9", 353.216, 23.0], ["M9", 353.216, 25.0], ["M9", 353.216, 27.0], ["M9", 353.216, 29.0], ["M9", 353.216, 31.0], ["M9", 353.216, 33.0], ["M9", 353.216, 67.0], ["M9", 353.216, 69.0], ["M9", 353.216, 71.0], ["M9", 353.216, 73.0], ["M9", 353.216, 75.0], ["M9", 353.216, 77.0], ["M9", 353.216, 79.0], ["M9", 353.216, 81.0], ["M9", 353.216, 83.0], ["M9", 353.216, 117.0], ["M9", 353.216, 119.0], ["M9", 353.216, 121.0], ["M9", 353.216, 123.0], ["M9", 353.216, 125.0], ["M9", 353.216, 127.0], ["M9", 353.216, 129.0], ["M9", 353.216, 131.0], ["M9", 353.216, 133.0], ["M9", 353.216, 167.0], ["M9", 353.216, 169.0], ["M9", 353.216, 171.0], ["M9", 353.216, 173.0], ["M9", 353.216, 175.0], ["M9", 353.216, 177.0], ["M9", 353.216, 179.0], ["M9", 353.216, 181.0], ["M9", 353.216, 183.0]]
