set flow_dir [file dirname [info script]]
set corners {slow SS fast FF}
source $flow_dir/load.tcl
source $flow_dir/settings.tcl
source $flow_dir/../tools/layout_steps.tcl
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/../scripts/timing_report.tcl
source $flow_dir/notch.tcl
if {[info exists ::env(RECOVERY)]} {
  source $::env(RECOVERY)
}
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(RECOVERY)]} {
  reserve_control_setup
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set reports $::env(REPORTS)
set block [ord::get_db_block]

cover_notch $top_routing_layer $notch_pin_keepout

# global route, stopped by any overflow, and repair on its wires
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_setup_on_global_route $setup_margin
repair_hold_misses $hold_margin
detailed_placement
global_route -verbose
report_wire_length -global_route -summary > $reports/5_route_global_length.rpt

# detailed route
route_detailed $reports/5_route_drc.rpt $top_routing_layer
set antennas [check_antennas -report_file $reports/5_route_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules, and the kit has no diode cell to repair them"
}

# timing on extracted wires
repair_on_extracted_wires $setup_margin $hold_margin $platform/rcx_patterns.rules $top_routing_layer

added_cells_report $reports/5_route_added_cells.rpt $before
extend_notch_pins
drt::check_drc -output_file $reports/5_route_markers.rpt
uncover_notch
check_placement
global_connect

write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def

# reports
report_wire_length -detailed_route -summary > $reports/5_route_length.rpt
extract_for_timing $platform/rcx_patterns.rules
clock_report $reports/5_route_clock.rpt [dict keys $corners]
timing_summary $reports/5_route_timing.rpt [dict keys $corners]
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/5_route_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $reports/5_route_paths.rpt
