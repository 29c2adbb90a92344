# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# port groups
set ingest_inputs [get_ports {ing0_tvalid ing0_tlast ing0_tdest ing0_tdata[*] ing0_tuser[*] ing1_tvalid ing1_tlast ing1_tdata[*] ing1_tuser[*]}]
set ingest_outputs [get_ports {ing0_tready ing1_tready}]
set drain_inputs [get_ports {drn0_tready drn1_tready}]
set drain_outputs [get_ports {drn0_tvalid drn0_tlast drn0_tdata[*] drn0_tuser[*] drn1_tvalid drn1_tlast drn1_tdata[*] drn1_tuser[*]}]
set mapping_inputs [get_ports {inv_valid inv_data[*] dsc_ready}]
set mapping_outputs [get_ports {inv_ready dsc_valid dsc_data[*] dsc_kind[*]}]
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]

# boundary
set_load 4 [concat $ingest_outputs $drain_outputs $mapping_outputs $other_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $ingest_inputs $drain_inputs $mapping_inputs $other_inputs]

# Budgets count from the mean clock arrival at the registers, which the helper names once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingest, host DMA across the die
set_input_delay {*}$outside -max $ingest_budget $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max $ingest_budget $ingest_outputs
set_output_delay {*}$outside -min 0 $ingest_outputs

# drain, flash back end
set_input_delay {*}$outside -max $drain_budget $drain_inputs
set_input_delay {*}$outside -min 0 $drain_inputs
set_output_delay {*}$outside -max $drain_budget $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# invalidations and descriptors, mapping engine in the notch
set_input_delay {*}$outside -max $mapping_budget $mapping_inputs
set_input_delay {*}$outside -min 0 $mapping_inputs
set_output_delay {*}$outside -max $mapping_budget $mapping_outputs
set_output_delay {*}$outside -min 0 $mapping_outputs

# reset and scan, the chip's reset and test controllers
set_input_delay {*}$outside -max $other_budget $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $other_budget $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
