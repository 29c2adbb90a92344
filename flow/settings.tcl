# floorplan
set utilization 0.53
set pin_halo 2.0
set edge_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set scan_chains 16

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
