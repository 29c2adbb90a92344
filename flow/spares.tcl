# spare cells of a base for metal-only fixes
# Clusters stand on a grid of spare_pitch over the rows, and one more beside the centre of each unit
# whose control logic a fix is likeliest to touch. The spine between the macro rows carries both
# crossbars and stays free of spares. Every spare is FIXED where it is created, gates and ties are
# dont_touch, and flops stay free for the tree builder but keep their place.
set spare_prefix spare
set spare_pitch 32.4
set spare_cluster {
  SDFHx1_ASAP7_75t_R flop 2
  NAND2x1_ASAP7_75t_R nand2 2
  NOR2x1_ASAP7_75t_R nor2 2
  AND2x2_ASAP7_75t_R and2 1
  OR2x2_ASAP7_75t_R or2 1
  AOI21x1_ASAP7_75t_R aoi21 1
  OAI21x1_ASAP7_75t_R oai21 1
  AOI22x1_ASAP7_75t_R aoi22 1
  OAI22x1_ASAP7_75t_R oai22 1
  AO22x1_ASAP7_75t_R mux 1
  XOR2x1_ASAP7_75t_R xor2 1
  XNOR2x1_ASAP7_75t_R xnor2 1
  INVx2_ASAP7_75t_R inv 2
  BUFx6f_ASAP7_75t_R buf 1
  TIEHIx1_ASAP7_75t_R tiehi 1
  TIELOx1_ASAP7_75t_R tielo 1
}
set spare_control_units {
  u_config u_descriptor u_slot_table u_ingest_0 u_ingest_1 u_drain_0 u_drain_1
  g_fp_bank[0] g_fp_bank[1] g_fp_bank[2] g_fp_bank[3] g_fp_bank[4] g_fp_bank[5] g_fp_bank[6] g_fp_bank[7]
  g_buf_bank[0] g_buf_bank[1] g_buf_bank[2] g_buf_bank[3]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster shape: two rows, widest cells first, each into the shorter row
set cells {}
foreach {master kind count} $spare_cluster {
  set width [[$db findMaster $master] getWidth]
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $master $kind $index $width]
  }
}
set lanes {{} {}}
set lane_width {0 0}
foreach cell [lsort -integer -decreasing -index 3 $cells] {
  set lane [expr {[lindex $lane_width 0] <= [lindex $lane_width 1] ? 0 : 1}]
  lset lanes $lane [concat [lindex $lanes $lane] [list $cell]]
  lset lane_width $lane [expr {[lindex $lane_width $lane] + [lindex $cell 3]}]
}
set cluster_width [tcl::mathfunc::max {*}$lane_width]

# spine between the macro rows
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set bottom_top [$die yMin]
set top_bottom [$die yMax]
set west [$die xMax]
set east [$die xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {min($west, [$box xMin])}]
  if {[$box yMax] <= $middle + 1} {
    set bottom_top [expr {max($bottom_top, [$box yMax])}]
  } else {
    set top_bottom [expr {min($top_bottom, [$box yMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
}
set spine [list $west $bottom_top $east $top_bottom]
puts [format "spare keep-out, spine: %.2f %.2f %.2f %.2f um" {*}[lmap value $spine {expr {$value / double($dbu)}}]]

# free stretches of each row: row extent less fixed cells and the spine
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set free [list [list [$box xMin] [$box xMax]]]
  if {$y + [$box dy] > [lindex $spine 1] && $y < [lindex $spine 3]} {
    set free [list]
    foreach stretch [list [list [$box xMin] [$box xMax]]] {
      lassign $stretch start end
      if {$start < [lindex $spine 0]} {
        lappend free [list $start [expr {min($end, [lindex $spine 0])}]]
      }
      if {$end > [lindex $spine 2]} {
        lappend free [list [expr {max($start, [lindex $spine 2])}] $end]
      }
    }
  }
  dict lappend rows $y {*}[lmap stretch $free {list {*}$stretch [$row getOrient] [$box dy]}]
}

proc cut_stretch {y start end} {
  upvar rows rows
  set kept {}
  foreach stretch [dict get $rows $y] {
    lassign $stretch first last orient height
    if {$end <= $first || $start >= $last} {
      lappend kept $stretch
      continue
    }
    if {$start > $first} {
      lappend kept [list $first $start $orient $height]
    }
    if {$end < $last} {
      lappend kept [list $end $last $orient $height]
    }
  }
  dict set rows $y $kept
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict for {y stretches} $rows {
    if {[llength $stretches] > 0 && $y < [$box yMax] && $y + [lindex $stretches 0 3] > [$box yMin]} {
      cut_stretch $y [$box xMin] [$box xMax]
    }
  }
}

# the nearest place to a point where both rows of a cluster fit, or an empty list
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_ys [lsort -integer [dict keys $rows]]

proc cluster_place {x y reach} {
  upvar rows rows row_ys row_ys cluster_width cluster_width site_width site_width
  set best {}
  set best_distance $reach
  for {set index 0} {$index < [llength $row_ys] - 1} {incr index} {
    set low [lindex $row_ys $index]
    set high [lindex $row_ys [expr {$index + 1}]]
    set dy [expr {abs($low - $y)}]
    if {$dy >= $best_distance || [llength [dict get $rows $low]] == 0 || $high - $low != [lindex [dict get $rows $low] 0 3]} {
      continue
    }
    foreach lower [dict get $rows $low] {
      foreach upper [dict get $rows $high] {
        set start [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set end [expr {min([lindex $lower 1], [lindex $upper 1])}]
        if {$end - $start < $cluster_width} {
          continue
        }
        set left [expr {min(max($x - $cluster_width / 2, $start), $end - $cluster_width)}]
        set left [expr {$start + (($left - $start) / $site_width) * $site_width}]
        set distance [expr {abs($left + $cluster_width / 2 - $x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $left $low $high]
        }
      }
    }
  }
  return $best
}

# cluster points: the grid, then the control units' centres
# A grid point that finds no rows within half a pitch lies over the notch or a macro's middle, and
# the clusters around it already cover its rows.
set points {}
set pitch [expr {round($spare_pitch * $dbu)}]
for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
  for {set x [expr {[$die xMin] + $pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
    lappend points [list grid $x $y]
  }
}
foreach unit $spare_control_units {
  set xs 0
  set ys 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$unit." [string map {\\ {}} [$inst getName]]] == 0 && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no cells of $unit"
  }
  lappend points [list $unit [expr {$xs / $count}] [expr {$ys / $count}]]
}

# clusters
set tie_count 0
set cluster 0
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS)/3_place_spares.rpt w]
puts $report [format "%-8s %-16s %10s %10s %10s %10s" cluster source x_um y_um dx_um dy_um]
foreach point $points {
  lassign $point source x y
  set reach [expr {$source eq "grid" ? $pitch / 2 + 1 : $pitch}]
  set place [cluster_place $x $y $reach]
  if {[llength $place] == 0} {
    puts $report [format "%-8s %-16s %10.2f %10.2f %10s %10s" - $source [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] none none]
    continue
  }
  lassign $place left low high
  set name [format "%s_%02d" $spare_prefix $cluster]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  set inputs {}
  foreach lane_cells $lanes row_y [list $low $high] {
    set x_at $left
    set orient [lindex [dict get $rows $row_y] 0 2]
    foreach cell $lane_cells {
      lassign $cell master kind index width
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x_at $row_y
      $inst setPlacementStatus LOCKED
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        switch -- [[$pin getMTerm] getName] {
          CLK { $pin connect $clock }
          SE { $pin connect $scan_enable }
          SI { }
          default { lappend inputs $pin }
        }
      }
      if {$kind eq "tielo"} {
        [$inst findITerm L] connect $tie_net
      }
      cut_stretch $row_y $x_at [expr {$x_at + $width}]
      set x_at [expr {$x_at + $width}]
    }
  }
  foreach pin $inputs {
    $pin connect $tie_net
  }
  puts $report [format "%-8s %-16s %10.2f %10.2f %10.2f %10.2f" $name $source [expr {$left / double($dbu)}] \
    [expr {$low / double($dbu)}] [expr {($left - $x) / double($dbu)}] [expr {($low - $y) / double($dbu)}]]
  incr cluster
}
close $report
puts "spare clusters: $cluster of [llength $points] points, [llength $cells] cells each"

set_dont_touch [get_cells -filter "ref_name !~ SDFH*" ${spare_prefix}_*]
set_dont_touch [get_nets ${spare_prefix}_*_tie_lo]
