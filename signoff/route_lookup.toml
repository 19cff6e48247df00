include = "signoff/route_lookup.limits.toml"
design = "designs/route_lookup.json"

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
lef = "build/lookup_bank/views/lookup_bank.lef"
gds = "build/lookup_bank/final.gds"
lib = { slow = "build/lookup_bank/views/lookup_bank_slow.lib", typical = "build/lookup_bank/views/lookup_bank_typical.lib", fast = "build/lookup_bank/views/lookup_bank_fast.lib" }

[[macro]]
name = "search_reorder"
lef = "build/search_reorder/views/search_reorder.lef"
gds = "build/search_reorder/final.gds"
lib = { slow = "build/search_reorder/views/search_reorder_slow.lib", typical = "build/search_reorder/views/search_reorder_typical.lib", fast = "build/search_reorder/views/search_reorder_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
