# scan shift constraints without driving cells, for the block's shift-mode timing models
# The timer passes no clock through a clock gate whose test enable is held at 1, which would leave the
# gated flops and their scan paths out of the model. scan_en is therefore left free here, so the
# model also holds the capture arcs, and scan_en gets its setup and hold at every scan flop and gate.
rename set_driving_cell shift_set_driving_cell
proc set_driving_cell {args} {}
rename set_case_analysis shift_set_case_analysis
proc set_case_analysis {value objects} {
  set kept {}
  foreach object $objects {
    if {[get_full_name $object] ne "scan_en"} {
      lappend kept $object
    }
  }
  if {[llength $kept]} {
    shift_set_case_analysis $value $kept
  }
}
try {
  source [file join [file dirname [info script]] dwb_shift.sdc]
} finally {
  rename set_driving_cell {}
  rename shift_set_driving_cell set_driving_cell
  rename set_case_analysis {}
  rename shift_set_case_analysis set_case_analysis
}
