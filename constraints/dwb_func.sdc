# clk
# The period in ps is 1000, the grade of releases 1.0 and 1.1, unless PERIOD_PS names a grade's own:
# make passes it to synthesis and layout, and a grade's sign-off configuration sets it as a variable
# of each mode.
if {[info exists ::env(PERIOD_PS)]} {
  set clk_period $::env(PERIOD_PS)
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en
# Sign-off sets SIGNOFF_MODE for each mode that it judges. The flow leaves scan_en free, so that
# placement and repair also see the shift paths and their hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en moves only around scan shift at 100 MHz, where the shift mode times it. Its setup to every
  # scan flop and clock gate is not held to the functional period, which no functional path needs.
  set_false_path -setup -from [get_ports scan_en]
}

# port budgets
set ingest_budget 500
set drain_budget 400
set mapping_budget 350
set other_budget 500
source [file join [file dirname [info script]] dwb_interfaces.sdc]
