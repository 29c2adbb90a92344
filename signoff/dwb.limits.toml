# Salvadora-DWB, the flat block "dwb": the limits that its specification sets.
# One level, one clock (clk), two modes: func (1.0 GHz) and shift (scan shift, 100 MHz).
# Port prefixes: ing0_/ing1_ ingest, drn0_/drn1_ drain, inv_ invalidations, dsc_ descriptors,
# scan_ scan access, rst_n the reset.

kind = "block"
kit = "asap7"

# Ceiling on the synthesised size: twice the planned 52,000 placed standard cells
# (size allows 1.5 times this figure).
cells = 104000

[limits]
# Static IR drop on each rail, as a share of the supply, with every SRAM taken at 3 mW.
ir_drop_pct = 3.0

[routing]
# Signal routing on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each SRAM instance is taken at 3 mW for power and IR drop.
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

# The clock: 1.0 GHz in functional mode, 100 MHz in scan shift.
# Uncertainty [hold, setup]: 10 ps and 30 ps in both modes.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets in functional mode, counted from the mean clock arrival at the registers.
# Ingest: the host DMA, across the die.
[[timing.port]]
name = ["ing0_*", "ing1_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Drain: the flash back end.
[[timing.port]]
name = ["drn0_*", "drn1_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Invalidations and descriptors: the mapping engine, adjacent in the notch.
[[timing.port]]
name = ["inv_*", "dsc_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every other port in functional mode (rst_n and the scan ports): the chip's
# reset and test controllers, across the die, held to the ingest budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift at 100 MHz: every port, from the tester through the chip's test access,
# gets 4 ns of the 10 ns period on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: both ingest ports together accept 2,000 beats in every 1,000 cycles
# (one beat per cycle each) in the bench's saturated window.
[[goal]]
figure = "bench_ingest_beats_per_kcycle"
min = 1995

# Latency: from the last beat of a block to its descriptor, at most 12 cycles
# without contention, in every run of the bench and for every bank.
[[goal]]
figure = "bench_max_descriptor_latency_cycles"
max = 12

# Outline, fixed at RTL freeze: an L in a bounding box of 354.132 um by 204.120 um
# (72,285.4 um2), with the northeast notch of 118.044 um by 102.060 um left to the
# mapping engine. It gives 53% utilization of the area left by macros, halos and
# the notch to the logic of the RTL as frozen. die_area_um2 counts the bounding
# box, and the outline doesn't grow.
[[goal]]
figure = "die_area_um2"
max = 72286
