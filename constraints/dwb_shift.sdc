# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en
# Scan shift mode holds the chains in shift.
set_case_analysis 1 [get_ports scan_en]

# port budgets
set ingest_budget 4000
set drain_budget 4000
set mapping_budget 4000
set other_budget 4000
source [file join [file dirname [info script]] dwb_interfaces.sdc]
