include = "signoff/dwb.limits.toml"
name = "dwb-1100mhz-spare"
patience = 3

# Release 1.3's spare-cell base: release 1.1's RTL laid out anew at 909 ps as the grade is, with spare
# clusters placed after global placement. make writes its design.json, the patched design's with every
# path into the patched copy and the clock at 0.909 ns (make spare-design).
design = "build/spare/design.json"

[files]
synth = "build/spare/synth/dwb.synth.v"
def = "build/spare/flow/6_final.def"
gds = "build/spare/flow/6_final.gds"

# The functional constraints read the grade's period from PERIOD_PS; the shift mode keeps 100 MHz.
[[mode]]
name = "func"
sdc = ["constraints/dwb_func.sdc"]
vars = { PERIOD_PS = "909" }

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

# The base drops into release 1.1's slot. Release 1.1's ECO kept release 1.0's ports, pins, pin order
# and outline, so release 1.0's final DEF stands for that slot, and the ECO need not be built.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# goals of the base, from the plan's section on spare cells
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# release 1.2's routed cell area, the spares' 201 um2 and 1% for repair around them
[[goal]]
figure = "cell_area_um2"
max = 16200
