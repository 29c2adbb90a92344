source [file join [file dirname [info script]] layout_read.tcl]

# the specification's starting utilization, held within a point
set stage $::env(UTILIZATION_STAGE)
set tolerance 0.01

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
# Spare cells of a base for metal fixes are placed by script after the placer, so the placer's
# density holds the other cells, and the spares are counted apart.
set logic_area 0.0
set tap_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch [cell_class $master] {
    logic {
      if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
      } else {
        set logic_area [expr {$logic_area + $area}]
      }
    }
    tap {
      set tap_area [expr {$tap_area + $area}]
    }
  }
}
if {$row_area <= 0} {
  fail rows "the layout has no placement rows"
  finish utilization
}
set used [expr {$logic_area / $row_area}]
puts [format "free area (rows in the L less macros and halos) %.0f um2" $row_area]
puts [format "logic cells %.0f um2, utilization %.1f%%" $logic_area [expr {100 * $used}]]
puts [format "taps and end caps %.0f um2, %.1f%% more" $tap_area [expr {100 * $tap_area / $row_area}]]
if {$spare_area > 0} {
  puts [format "spare cells %.0f um2, %.1f%% more" $spare_area [expr {100 * $spare_area / $row_area}]]
}

if {$stage eq "start"} {
  if {abs($used - $utilization) > $tolerance} {
    fail utilization [format "%.1f%% at the start, the target is %.0f%% within %.0f" [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $tolerance}]]
  }
} elseif {$stage eq "placed"} {
  if {$used + $tap_area / $row_area > $placement_density} {
    fail utilization [format "%.1f%% with taps after placement, above the placement density %.0f%%" [expr {100 * ($used + $tap_area / $row_area)}] [expr {100 * $placement_density}]]
  }
} else {
  fail stage "UTILIZATION_STAGE is $stage, not start or placed"
}
finish utilization
