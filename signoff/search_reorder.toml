include = "signoff/search_reorder.limits.toml"
design = "designs/search_reorder.json"

[files]
synth = "build/search_reorder/synth.v"
def = "build/search_reorder/final.def"
gds = "build/search_reorder/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/search_reorder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/search_reorder_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
