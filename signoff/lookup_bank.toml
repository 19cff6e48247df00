include = "signoff/lookup_bank.limits.toml"
design = "designs/lookup_bank.json"

[files]
synth = "build/lookup_bank/synth.v"
def = "build/lookup_bank/final.def"
gds = "build/lookup_bank/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lookup_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lookup_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
