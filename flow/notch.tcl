# The router takes the area outside the L for an obstruction that reaches the die edge, and marks
# every pin on the notch edges as a short and an end-of-line fault against it, because the pins end
# on that edge. While routing, the die is its bounding box and the notch is covered by obstructions of
# our own on every routing layer, flush with the notch edges, so that wires keep the spacing from the
# edges that sign-off's checker asks for. On a pin's layer the obstruction leaves a window around the
# pin, as wide as the spacing that a wire keeps from wide metal, and a fence inside the block closes
# the window to all but the pin's own track. The pins stay on the edge, and the L comes back before
# anything is written.

proc notch_gaps {from to windows} {
  set pieces {}
  set start $from
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window low high
    if {$low > $start} {
      lappend pieces [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $to} {
    lappend pieces [list $start $to]
  }
  return $pieces
}

proc cover_notch {top_layer keepout} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::notch_outline [$block getDieAreaPolygon]
  set box [$block getDieArea]
  foreach point [$::notch_outline getPoints] {
    lassign $point x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set ::notch_x $x
      set ::notch_y $y
    }
  }

  # pin windows and lanes by layer and edge
  set gap [ord::microns_to_dbu $keepout]
  set windows {}
  set lanes {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        set name [$layer getName]
        set spacing [$layer getSpacing]
        if {[$shape xMax] == $::notch_x && [$shape yMin] >= $::notch_y} {
          dict lappend windows $name,west [list [expr {[$shape yMin] - $gap}] [expr {[$shape yMax] + $gap}]]
          dict lappend lanes $name,west [list [expr {[$shape yMin] - $spacing}] [expr {[$shape yMax] + $spacing}]]
        }
        if {[$shape yMax] == $::notch_y && [$shape xMin] >= $::notch_x} {
          dict lappend windows $name,south [list [expr {[$shape xMin] - $gap}] [expr {[$shape xMax] + $gap}]]
          dict lappend lanes $name,south [list [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]]
        }
      }
    }
  }

  set ::notch_obstructions {}
  set top [[$tech findLayer $top_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} {
      continue
    }
    set name [$layer getName]
    set west [expr {[dict exists $windows $name,west] ? [dict get $windows $name,west] : {}}]
    set south [expr {[dict exists $windows $name,south] ? [dict get $windows $name,south] : {}}]
    set west_gap [expr {[llength $west] ? $gap : 0}]
    set south_gap [expr {[llength $south] ? $gap : 0}]
    set boxes [list [list [expr {$::notch_x + $west_gap}] [expr {$::notch_y + $south_gap}] [$box xMax] [$box yMax]]]
    if {$west_gap} {
      foreach piece [notch_gaps [expr {$::notch_y + $south_gap}] [$box yMax] $west] {
        lappend boxes [list $::notch_x [lindex $piece 0] [expr {$::notch_x + $west_gap}] [lindex $piece 1]]
      }
    }
    if {$south_gap} {
      foreach piece [notch_gaps $::notch_x [$box xMax] $south] {
        lappend boxes [list [lindex $piece 0] $::notch_y [lindex $piece 1] [expr {$::notch_y + $south_gap}]]
      }
    }
    foreach area $boxes {
      set obstruction [odb::dbObstruction_create $block $layer {*}$area]
      $obstruction setMinSpacing $gap
      lappend ::notch_obstructions $obstruction
    }

    # Inside the block, a fence as deep as the windows keeps every other wire off the pins' lanes.
    if {$west_gap} {
      foreach piece [notch_gaps $::notch_y [$box yMax] [dict get $lanes $name,west]] {
        set fence [odb::dbObstruction_create $block $layer [expr {$::notch_x - $west_gap}] [lindex $piece 0] $::notch_x [lindex $piece 1]]
        $fence setEffectiveWidth [$layer getWidth]
        lappend ::notch_obstructions $fence
      }
    }
    if {$south_gap} {
      foreach piece [notch_gaps $::notch_x [$box xMax] [dict get $lanes $name,south]] {
        set fence [odb::dbObstruction_create $block $layer [lindex $piece 0] [expr {$::notch_y - $south_gap}] [lindex $piece 1] $::notch_y]
        $fence setEffectiveWidth [$layer getWidth]
        lappend ::notch_obstructions $fence
      }
    }
  }

  set bounding [odb::Rect]
  $bounding init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $block setDieArea $bounding
  puts "notch covered by [llength $::notch_obstructions] obstructions, pin windows on [lsort -unique [lmap key [dict keys $windows] {lindex [split $key ,] 0}]]"
}

# Sign-off's checker takes the notch for wide metal too, but passes the pins that end on its edge
# and wires that reach it. A pin's own wire can end inside the pin short of the edge, so each notch
# pin gets a wire of its net along its whole length.
proc extend_notch_pins {{only {}}} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    if {[llength $only] && [$port getName] ni $only} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        set half [expr {[$layer getWidth] / 2}]
        if {[$shape xMax] == $::notch_x && [$shape yMin] >= $::notch_y} {
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set ends [list [expr {[$shape xMin] + $half}] $y [expr {$::notch_x - $half}] $y]
        } elseif {[$shape yMax] == $::notch_y && [$shape xMin] >= $::notch_x} {
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set ends [list $x [expr {[$shape yMin] + $half}] $x [expr {$::notch_y - $half}]]
        } else {
          continue
        }
        set encoder [odb::dbWireEncoder]
        $encoder append [[$port getNet] getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint {*}[lrange $ends 0 1]
        $encoder addPoint {*}[lrange $ends 2 3]
        $encoder end
        incr count
      }
    }
  }
  puts "notch pins extended to the edge: $count"
}

proc uncover_notch {} {
  foreach obstruction $::notch_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  [ord::get_db_block] setDieArea $::notch_outline
}
