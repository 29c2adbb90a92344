include = "signoff/dwb.limits.toml"
name = "dwb-1100mhz-metal1"
patience = 3

# Release 1.3's metal-only fix on the spare-cell base: the twice-patched RTL (release 1.1's patch and
# the error counter's), its design.json at 0.909 ns (make metal1-source), and the resynthesised
# twice-patched netlist, against which equivalence judges the fixed layout.
design = "build/metal1/design.json"

[files]
synth = "build/metal1/build/synth/dwb.synth.v"
def = "build/metal1/layout/dwb_metal1.def"
gds = "build/metal1/layout/dwb_metal1.gds"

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

# The fix is made on the base's routed layout and changes only wires and vias from M1 to M7. Its
# cells, fill included, and every layer under the wires are the base's, as are the grid's layers
# above M7, the ports, pins, pin order and outline. The base's final DEF stands for its database,
# since sign-off's OpenROAD cannot read the router's .odb.
[frozen]
start = "build/spare/flow/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]

# goals of the fix, from the plan's section on the metal-only fix
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
