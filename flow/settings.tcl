# floorplan
set utilization 0.53
set pin_halo 2.0
set edge_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set scan_chains 16
# Wires keep 0.072 um from the notch, which sign-off's checker takes for wide metal, so the notch
# pins reach deeper into the block than the others, and their wires land there.
set edge_pin_depth 0.084
set notch_pin_depth 0.3

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set placement_density 0.62
set scan_enable_leaf_fanout 24
set scan_enable_trunk_fanout 8
set scan_enable_leaf_buffer BUFx6f_ASAP7_75t_R
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R

# clock tree
# Sign-off holds the flops on port paths within 50 ps of the mean clock arrival at every corner, so
# the tree gets a skew bound of 40 ps, its own reserve for routing included.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
# A scan link may go to a leaf that the clock reaches this much later at FF, and the chain takes a
# detour of this length to avoid a later leaf.
set scan_leaf_tolerance 2
set scan_leaf_detour 30
set sram_clock_buffer BUFx8_ASAP7_75t_L
# An SRAM clock moves ahead to give its inputs this reserve over the hold margin at FF, and leaves
# them this much setup slack at SS. Taps lie within reach of its buffer, and each um of wire to them
# is taken at the given delay.
set sram_hold_reserve 10
set sram_setup_reserve 80
set sram_tap_reach 50
set sram_tap_wire_delay 0.1
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 0
# Hold repair pads only the ends that miss this margin, by it. Sign-off's extraction reads hold about
# 5 ps worse than the flow's at FF, and a top's flat timing reads hold inside a block 4 to 6 ps worse
# than the block alone, so the margin covers both.
set hold_margin 10

# routing
# A wire keeps 0.072 um from wide metal on M4 and M5, and the router takes an obstruction for wide
# metal, so the windows around the notch pins reach that far.
set top_routing_layer M7
set notch_pin_keepout 0.072

# final
# Each threshold flavour needs fill of its own flavour beside it.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
