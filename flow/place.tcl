set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
source $flow_dir/settings.tcl
read_db $::env(RESULTS)/2_power.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set reports $::env(REPORTS)

# Buffers that synthesis put on scan_en give way to the tree built by location after placement.
set root [[[ord::get_db_block] findBTerm scan_en] getNet]
set nets [list $root]
set earlier {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend earlier [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $earlier] > 0} {
  remove_buffers [get_cells $earlier]
}
# A second base gives placement's and setup repair's slack beyond the target to area and power.
if {[info exists ::env(RECOVERY)]} {
  source $::env(RECOVERY)
  source $flow_dir/../tools/layout_steps.tcl
  give_slack_to_area $power_weight
  reserve_control_setup
}
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -timing_driven -density $placement_density
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]

# a base for metal-only fixes gets its spare cells here, ahead of the chains
if {[info exists ::env(SPARE_SCRIPT)]} {
  source $::env(SPARE_SCRIPT)
}

source $flow_dir/scan_stitch.tcl
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
set_dont_touch [get_nets scan_enable_*]
set_dont_touch [get_cells scan_enable_buffer_*]
detailed_placement

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v

# timing at the slow corner
# Setup from scan_en at the functional clock is shift timing, reported apart.
estimate_parasitics -placement
group_path -name scan_enable -from [get_ports scan_en]
report_worst_slack -max > $reports/3_place_slack.rpt
report_tns >> $reports/3_place_slack.rpt
report_checks -path_delay max -path_group clk -format end -group_path_count 20 -endpoint_path_count 1 >> $reports/3_place_slack.rpt
report_checks -path_delay max -path_group scan_enable -format end >> $reports/3_place_slack.rpt
report_checks -path_delay max -path_group clk -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay max -path_group scan_enable -fields {slew capacitance fanout} -digits 1 >> $reports/3_place_paths.rpt
# worst slack by unit of the endpoint and through each SRAM
set units [dict create]
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [lindex [split [get_full_name [get_property $path endpoint]] ./] 0]
  set slack [get_property $path slack]
  if {[dict exists $units $unit]} {
    lassign [dict get $units $unit] worst count
    dict set units $unit [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set units $unit [list $slack 1]
  }
}
set report [open $reports/3_place_units.rpt w]
puts $report [format "%-40s %10s %10s" unit worst_ps failing]
dict for {unit figures} $units {
  puts $report [format "%-40s %10.1f %10d" $unit {*}$figures]
}
puts $report ""
puts $report [format "%-45s %10s %10s" sram read_ps write_ps]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *] {
  set read [find_timing_paths -path_delay max -through [get_pins -of_objects $cell -filter "direction == output"]]
  set write [find_timing_paths -path_delay max -to [get_pins -of_objects $cell -filter "direction == input"]]
  puts $report [format "%-45s %10.1f %10.1f" [get_full_name $cell] [get_property [lindex $read 0] slack] [get_property [lindex $write 0] slack]]
}
close $report
report_design_area > $reports/3_place_area.rpt
report_cell_usage -verbose >> $reports/3_place_area.rpt

# static drop of the grid fed over its top straps
# The platform gives M8 and M9 no resistance, which stops the analysis, so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS

# congestion map from a trial global route, not kept
global_route -allow_congestion -verbose
