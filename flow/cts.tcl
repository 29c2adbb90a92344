set flow_dir [file dirname [info script]]
set corners {slow SS fast FF}
source $flow_dir/load.tcl
source $flow_dir/settings.tcl
source $flow_dir/../tools/layout_steps.tcl
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/../scripts/timing_report.tcl
if {[info exists ::env(RECOVERY)]} {
  source $::env(RECOVERY)
}
read_db $::env(RESULTS)/3_place.odb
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

# Each SRAM clock pin leaves the clock net for a buffer of its own beside the pin, which joins the
# flops' tree as one of its branches, so that the builder balances the SRAM with the flops.
# dont_touch keeps the buffer through the build. SRAMs hung on the finished tree instead came 60 ps
# early to 80 ps late against the flops that feed them, because above the clock gates the tree has
# few nets near the banks. After the build each buffer moves up the tree (sram_clock.tcl).
set sram_clock_buffer_names {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *] {
  set sram [sta::sta_to_db_inst $cell]
  set name [$sram getName]
  set pin [$sram findITerm clk]
  if {[$pin getNet] ne [[$block findBTerm clk] getNet]} {
    error "$name: clock pin not on clk"
  }
  lassign [$pin getAvgXY] found x y
  set buffer_name clock_[string map {\\ "" . _ [ _ ] ""} $name]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $name/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name -net_name $buffer_name]
  set_dont_touch $buffer
  lappend sram_clock_buffer_names [get_full_name $buffer]
}
detailed_placement

# Where the rows have room, the leaves aim at the libraries' slew unless the build gives an aim of its
# own (CLOCK_LEAF_SLEW_PS).
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew \
  [expr {[info exists ::env(CLOCK_LEAF_SLEW_PS)] ? $::env(CLOCK_LEAF_SLEW_PS) : {}}]
report_cts -out_file $reports/4_cts_tree.rpt

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(RECOVERY)]} {
  reserve_control_setup
}
estimate_parasitics -placement
source $flow_dir/scan_reorder.tcl
source $flow_dir/sram_clock.tcl
estimate_parasitics -placement
if {[info exists ::env(RECOVERY)]} {
  source $flow_dir/port_clock.tcl
}
clock_report $reports/4_cts_clock_before_repair.rpt [dict keys $corners]

# A port meets its block's logic through a buffer of its own, which later repairs keep.
keep_port_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# timing repair at both corners
repair_design
if {[info exists ::env(RECOVERY)] && $setup_repair_keeps_tree} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
} else {
  repair_timing -setup -setup_margin $setup_margin
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
hold_endpoints_report $reports/4_cts_hold_endpoints.rpt [dict keys $corners] $hold_margin
repair_hold_misses $hold_margin
added_cells_report $reports/4_cts_hold_cells.rpt $before
detailed_placement
check_placement
global_connect

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def

# reports
estimate_parasitics -placement
clock_report $reports/4_cts_clock.rpt [dict keys $corners]
timing_summary $reports/4_cts_timing.rpt [dict keys $corners]
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $reports/4_cts_paths.rpt
report_design_area > $reports/4_cts_area.rpt
report_cell_usage -verbose >> $reports/4_cts_area.rpt
