include = "signoff/dwb.limits.toml"
name = "dwb-1100mhz"
patience = 3

# Release 1.2, the 1.1 GHz grade of release 1.1: release 1.1's RTL laid out anew at 909 ps. make
# writes the grade's design.json, the patched design's with every path into the patched copy and the
# clock's period and target at 0.909 ns (make grade-design).
design = "build/grade/design.json"

[files]
synth = "build/grade/synth/dwb.synth.v"
def = "build/grade/flow/6_final.def"
gds = "build/grade/flow/6_final.gds"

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

# The grade drops into release 1.1's slot. Release 1.1's ECO kept release 1.0's ports, pins, pin order
# and outline, so release 1.0's final DEF stands for that slot, and the ECO need not be built.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# goals of the grade, from the plan's section on the 1.1 GHz grade
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
