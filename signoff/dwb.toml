include = "signoff/dwb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dwb.synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwb_shift.sdc"]

# plain-write models, since the kit's views OR every write into the row
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after placement"

[power]
workload = "test=workload,seed=1"
