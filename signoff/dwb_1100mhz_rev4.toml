include = "signoff/dwb.limits.toml"
name = "dwb-1100mhz-rev4"
patience = 3

# Release 1.6: release 1.5's RTL with the slot offer repair, laid out anew at 909 ps with spares and
# the recovery settings. make writes its design.json, with every path into the copy and the clock at
# 0.909 ns (make rev4-design).
design = "build/rev4/design.json"

[files]
synth = "build/rev4/synth/dwb.synth.v"
def = "build/rev4/flow/6_final.def"
gds = "build/rev4/flow/6_final.gds"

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

# Release 1.6 drops into release 1.4's slot, as release 1.5 did: its ports, pins, pin order and
# outline are those of release 1.4's final layout, whose DEF stands for that database.
[frozen]
start = "build/rev2/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# goals of the second base, from the plan's section on power and area recovery
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# release 1.3's 180.7 mW less about half of what the trials recovered
[[goal]]
figure = "power_mw"
max = 180.4

# release 1.3's 16,041 um2 less about half of what the poorer trial recovered
[[goal]]
figure = "cell_area_um2"
max = 15940
