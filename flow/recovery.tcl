# second base of the 1.1 GHz grade

# hold trim
# A hold cell leaves the routed layout only where the worst path through it keeps the hold margin and
# this reserve at both corners without the cell's delay. The reserve covers the joined net's new wire.
set trim_reserve 2
# A cell also stays where the setup slack at SS through its driver is under this reserve, which
# covers the driver's added load of wire and pins.
set trim_setup_reserve 30

# port clock
# Gates of port registers move ahead by what their inputs lack against this reserve over the hold
# margin, keep every port register within the skew target of the mean at both corners, and leave
# the branch's inputs this much setup slack at SS. Taps lie within reach of the gate, and each um of
# wire to them is taken at the given delay.
# A move must gain at least the least gain at both corners, since the routed wire to a far tap
# took 17 ps more at SS than its estimate (rev2-1).
set port_hold_reserve 0
set port_skew_target 20
set port_setup_reserve 60
set port_tap_reach 30
set port_tap_wire_delay 0.1
set port_least_gain 5

# setup margin
# The flow's extraction read setup 1.8 ps better than sign-off at SS on release 1.3's base (6.0
# against 4.2 ps), and placement that gives slack away leaves many paths near the target, so the
# repairs aim 5 ps past 0.
set setup_margin 5

# placement
# Placement and setup repair give the slack beyond their target to area and power, with this
# weight on power against area, which also prices the registers' clock pins.
set power_weight 1

# scan enable
# scan_en is static in functional mode and shifts at 100 MHz, so each leaf buffer takes more pins.
set scan_enable_leaf_fanout 48

# setup repair at the tree
# The last step of setup repair closes near misses partly by moving registers' clocks, which took
# port registers up to 33 ps from the mean at SS. It is left out at the tree, where routing's
# repairs still follow.
set setup_repair_keeps_tree 1

# control units
# The register paths of the control units that have a spare cluster of their own keep this much
# setup beyond the target, the room that a later metal-only fix needs: rev2-2 left 13.3 ps in a drain
# unit. The stages add it to the constraints' setup uncertainty of 30 ps at those registers' clock
# pins, and sign-off's constraints stay as they are.
set control_units {u_config u_descriptor u_slot_table u_ingest_0 u_ingest_1 u_drain_0 u_drain_1}
set control_setup_reserve 30
set clock_setup_uncertainty 30

proc reserve_control_setup {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[lindex [split [get_full_name $pin] .] 0] in $::control_units} {
      lappend pins $pin
    }
  }
  set_clock_uncertainty -setup [expr {$::clock_setup_uncertainty + $::control_setup_reserve}] $pins
  puts "control units: [llength $pins] register clock pins keep $::control_setup_reserve ps of setup in hand"
}
