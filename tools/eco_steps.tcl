# ECO steps that use the router's own commands and options
# eco/layout.tcl sources this file and calls these procs, so that it keeps to OpenROAD's commands.

# Repair at high effort also places the new logic again, which the cells that the ECO leaves locked
# and held do not take part in.
proc repair_changed_logic {setup_margin hold_margin} {
  set_effort high
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  set_effort normal
}
