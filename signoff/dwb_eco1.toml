include = "signoff/dwb.limits.toml"
name = "dwb-eco1"
patience = 3

# Sign-off takes the files of design.json from the project's root, so make writes this copy of the
# patched design.json with every path into the patched copy (make eco-source).
design = "build/eco/design.json"

[files]
synth = "build/eco/build/synth/dwb.synth.v"
def = "build/eco/layout/dwb_eco1.def"
gds = "build/eco/layout/dwb_eco1.gds"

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

# Release 1.0's final DEF stands for the database that the ECO starts from, because sign-off's
# OpenROAD cannot read the router's .odb (schema revision 0.139 against its 0.129).
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
# the cells that the first ECO run shows must change, each with its reason
except = []

[[goal]]
figure = "cells_moved"
max = 0

# set from the first ECO run
[[goal]]
figure = "cells_added"
max = 0
