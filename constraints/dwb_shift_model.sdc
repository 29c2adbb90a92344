# scan shift constraints without driving cells, for the block's shift-mode timing models
rename set_driving_cell shift_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] dwb_shift.sdc]
} finally {
  rename set_driving_cell {}
  rename shift_set_driving_cell set_driving_cell
}
