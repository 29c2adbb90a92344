# functional constraints without driving cells, for the block's timing models
# write_timing_model counts the clock port's driving cell into every arc, and the top drives the
# ports with its own cells, so set_driving_cell does nothing while the functional constraints are read.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] dwb_func.sdc]
} finally {
  rename set_driving_cell {}
  rename functional_set_driving_cell set_driving_cell
}
