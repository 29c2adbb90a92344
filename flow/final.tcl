set flow_dir [file dirname [info script]]
set corners {slow SS fast FF}
source $flow_dir/load.tcl
source $flow_dir/settings.tcl
source $flow_dir/../tools/layout_steps.tcl
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/../scripts/timing_report.tcl
source $flow_dir/notch.tcl
# A second base takes its routed layout from the hold trim.
if {[info exists ::env(RECOVERY)]} {
  read_db $::env(RESULTS)/5_trim.odb
} else {
  read_db $::env(RESULTS)/5_route.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set reports $::env(REPORTS)

# fill
filler_placement $fill_cells
global_connect
check_placement
cover_notch $top_routing_layer $notch_pin_keepout
drt::check_drc -output_file $reports/6_final_markers.rpt
uncover_notch

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(RESULTS)/6_final.v

# reports on extracted wires, after the writes, since extraction drops the router's patches
report_wire_length -detailed_route -summary > $reports/6_final_length.rpt
extract_for_timing $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
clock_report $reports/6_final_clock.rpt [dict keys $corners]
timing_summary $reports/6_final_timing.rpt [dict keys $corners]
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $reports/6_final_paths.rpt
report_design_area > $reports/6_final_area.rpt
report_cell_usage -verbose >> $reports/6_final_area.rpt
