# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en
# scan_en is left free rather than held at 1. The timer passes no clock through a clock gate whose
# test enable is held at 1, so case analysis would leave every flop behind a gate, and the scan_en
# network itself, untimed. Free, it is timed to every scan flop and clock gate, and the capture
# paths are timed at the shift period beside the shift paths.

# port budgets
set ingest_budget 4000
set drain_budget 4000
set mapping_budget 4000
set other_budget 4000
source [file join [file dirname [info script]] dwb_interfaces.sdc]
