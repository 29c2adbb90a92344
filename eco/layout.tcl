set eco_dir [file dirname [info script]]
set flow_dir $eco_dir/../flow
set corners {slow SS fast FF}
source $flow_dir/load.tcl
source $flow_dir/settings.tcl
source $eco_dir/../tools/layout_steps.tcl
source $eco_dir/../tools/eco_steps.tcl
source $eco_dir/../scripts/clock_report.tcl
source $eco_dir/../scripts/timing_report.tcl
source $flow_dir/notch.tcl
source $eco_dir/edits.tcl
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set results $::env(RESULTS)
set reports $::env(REPORTS)
set block [ord::get_db_block]
file mkdir $reports

# the release as it stands
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# patched cones
# The edits come from comparing the synthesized netlists of the release and of the patched RTL
# against the routed netlist. Only registers that the patch changes get new cones.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/start.v
exec python3 $eco_dir/cones.py --registers $eco_dir/registers.txt --old $::env(OLD_NETLIST) \
  --new $::env(ECO_NETLIST) --routed $results/start.v --prefix eco1_ \
  --lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $platform/lef/fakeram_256x128.lef \
  --lef $platform/lef/fakeram_256x64.lef --edits $results/cones.tcl --report $reports/eco_cones.rpt
source $results/cones.tcl

cover_notch $top_routing_layer $notch_pin_keepout
remove_fillers
global_route -start_incremental
set touched [apply_cone_edits $eco_gates $eco_registers $eco_moves]
set removed [remove_dead_logic [dict get $touched dead]]
puts "eco: [llength $eco_gates] gates and [llength $eco_registers] registers added, [llength [dict get $touched moved]] data pins moved, [llength $removed] dead cells removed"

# placement, with every cell of the release locked
# Nets of more pins than this (resets, selects) do not pull the new cells.
set eco_net_spread_limit 16
set eco_spread_rounds 30
set new_cells [new_instances $start_cells]
place_near_connections $new_cells
set locked [lock_instances $start_cells]
detailed_placement
check_placement

# repair on the changed nets alone
hold_everything_else $start_cells [changed_nets $new_cells [dict get $touched repair]]
estimate_parasitics -placement
repair_design
repair_changed_logic $setup_margin $hold_margin
set new_cells [new_instances $start_cells]
detailed_placement
check_placement

# incremental route
clear_wires [changed_nets $new_cells [concat [dict get $touched reroute] $::eco_pruned_nets]]
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
route_detailed $reports/eco_drc.rpt $top_routing_layer
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules, and the kit has no diode cell to repair them"
}
drt::check_drc -output_file $reports/eco_markers.rpt
uncover_notch
unlock_instances $locked
release_holds $start_cells

# fill and views
filler_placement $fill_cells
global_connect
check_placement
eco_cell_report $reports/eco_cells.rpt $start_cells $removed

write_db $results/dwb_eco1.odb
write_def $results/dwb_eco1.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/dwb_eco1.v

# reports on extracted wires
report_wire_length -detailed_route -summary > $reports/eco_length.rpt
extract_for_timing $platform/rcx_patterns.rules
write_spef $results/dwb_eco1.spef
clock_report $reports/eco_clock.rpt [dict keys $corners]
timing_summary $reports/eco_timing.rpt [dict keys $corners]
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $reports/eco_paths.rpt
report_design_area > $reports/eco_area.rpt
report_cell_usage -verbose >> $reports/eco_area.rpt
