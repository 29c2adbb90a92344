source [file join [file dirname [info script]] layout_read.tcl]

# targets of the specification
set target_chains 16
set target_top_signal_layer M7
set target_power_layers {M8 M9}
set target_pin_halo 2.0
set target_edge_halo 1.0
set target_macros {fakeram_256x128 16 fakeram_256x64 8}

# flow settings against the targets
if {$scan_chains != $target_chains} {
  fail settings "the flow stitches $scan_chains scan chains, not $target_chains"
}
if {$pin_halo != $target_pin_halo || $edge_halo != $target_edge_halo} {
  fail settings "halos are $pin_halo um on pin edges and $edge_halo um elsewhere, not $target_pin_halo and $target_edge_halo"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_top_signal_layer] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] lowest highest
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
    fail settings "$kind routing reaches $highest, above $target_top_signal_layer"
  }
}
if {$power_layers ne $target_power_layers} {
  fail settings "power layers are $power_layers, not $target_power_layers"
}

# outline
set polygon [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set index 0} {$index < [$polygon size]} {incr index} {
  set point [$polygon get $index]
  lappend xs [$point getX]
  lappend ys [$point getY]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set die [$block getDieArea]
set notch_box {}
if {[llength $xs] != 3 || [llength $ys] != 3} {
  fail outline "the die is not an L: corners at x [lmap x $xs {microns $x}], y [lmap y $ys {microns $y}]"
} else {
  set notch_x [lindex $xs 1]
  set notch_y [lindex $ys 1]
  set corners {}
  for {set index 0} {$index < [$polygon size]} {incr index} {
    set point [$polygon get $index]
    lappend corners "[$point getX],[$point getY]"
  }
  if {"[$die xMax],[$die yMax]" in $corners || "$notch_x,$notch_y" ni $corners} {
    fail outline "the notch is not at the northeast corner"
  }
  set width [$die dx]
  set height [$die dy]
  if {abs(3 * ([$die xMax] - $notch_x) - $width) > 3 || abs(2 * ([$die yMax] - $notch_y) - $height) > 2} {
    fail outline [format "the notch is %.2f x %.2f um in a %.2f x %.2f um box, not a third of the width and half the height" \
      [microns [expr {[$die xMax] - $notch_x}]] [microns [expr {[$die yMax] - $notch_y}]] [microns $width] [microns $height]]
  }
  set notch_box [list $notch_x $notch_y [$die xMax] [$die yMax]]
  puts [format "outline: L of %.2f x %.2f um, notch %.2f x %.2f um" [microns $width] [microns $height] \
    [microns [expr {[$die xMax] - $notch_x}]] [microns [expr {[$die yMax] - $notch_y}]]]
}

proc inside_notch {x0 y0 x1 y1} {
  if {$::notch_box eq ""} {
    return 0
  }
  lassign $::notch_box nx0 ny0 nx1 ny1
  return [expr {$x0 < $nx1 && $x1 > $nx0 && $y0 < $ny1 && $y1 > $ny0}]
}

# nothing in the notch
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail notch "instance [$inst getName] lies in the notch"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[inside_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail notch "row [$row getName] lies in the notch"
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[inside_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail notch "pin [$port getName] lies in the notch"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[inside_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail notch "supply wire of [$net getName] on [[$box getTechLayer] getName] lies in the notch"
        break
      }
    }
  }
}

# signal wires, read from the DEF's routing
set def [open $::env(DEF)]
set in_nets 0
set net_name ""
set wire_faults 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {!$in_nets} {
    continue
  }
  regexp {^\s*-\s+(\S+)} $line -> net_name
  if {![regexp {(ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line -> status layer]} {
    continue
  }
  if {$layer in $target_power_layers} {
    fail layers "signal net $net_name is routed on $layer"
    incr wire_faults
  }
  set x ""
  set y ""
  foreach {all px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)} $line] {
    if {$px ne "*"} {
      set x $px
    }
    if {$py ne "*"} {
      set y $py
    }
    if {[string is integer -strict $x] && [string is integer -strict $y] && [inside_notch $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
      fail notch "signal net $net_name is routed in the notch"
      incr wire_faults
      break
    }
  }
  if {$wire_faults > 20} {
    break
  }
}
close $def

# macros
set macros {}
dict for {master count} $target_macros {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr found
      lappend macros $inst
    }
  }
  if {$found != $count} {
    fail macros "$found of $master, not $count"
  }
}
set keepouts {}
set exposed 0
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {$orientation ni {R0 MY}} {
    fail macros "$name stands in $orientation, not upright (R0 or MY)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  set pins [expr {$orientation in {R0 MX} ? "west" : "east"}]
  set left [expr {round([$block getDbUnitsPerMicron] * ($pins eq "west" ? $pin_halo : $edge_halo))}]
  set right [expr {round([$block getDbUnitsPerMicron] * ($pins eq "east" ? $pin_halo : $edge_halo))}]
  set edge [expr {round([$block getDbUnitsPerMicron] * $edge_halo)}]
  lappend keepouts [list $inst [expr {[$box xMin] - $left}] [expr {[$box yMin] - $edge}] [expr {[$box xMax] + $right}] [expr {[$box yMax] + $edge}]]

  # the pin edge faces a channel of two halos at least
  set pin_x [expr {$pins eq "west" ? [$box xMin] : [$box xMax]}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set gap [expr {$pins eq "west" ? $pin_x - [$other_box xMax] : [$other_box xMin] - $pin_x}]
    if {$gap >= 0 && $gap < 2 * $pin_halo * [$block getDbUnitsPerMicron]} {
      fail macros "the pins of $name face [$other getName] at [format %.2f [microns $gap]] um, not a channel"
    }
  }
}
puts "macros: [llength $macros] checked"

# keep-outs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail keepouts "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail keepouts "row [$row getName] runs into the keep-out of [$macro getName]"
    }
  }
}

# pins against the pin order table
set table [open [file join [file dirname [info script]] .. flow pin_order.txt]]
set listed {}
foreach line [split [read $table] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set ports [lassign $line edge segment layer]
  set names {}
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "${bus}\[$bit\]"
      }
    } else {
      lappend names $port
    }
  }
  set direction [expr {$edge in {west notch_west} ? "HORIZONTAL" : "VERTICAL"}]
  if {[[$tech findLayer $layer] getDirection] ne $direction} {
    fail pins "$segment uses $layer, which does not run across the $edge edge"
  }
  set previous ""
  foreach name $names {
    dict set listed $name 1
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
      fail pins "$name has no pin"
      continue
    }
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set pin_layer [[$box getTechLayer] getName]
    if {$pin_layer ne $layer} {
      fail pins "$name is on $pin_layer, not $layer"
    }
    switch $edge {
      west {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
        set along [$box yMin]
      }
      south {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
        set along [$box xMin]
      }
      notch_west {
        set on_edge [expr {$notch_box ne "" && [$box xMax] == [lindex $notch_box 0] && [$box yMin] >= [lindex $notch_box 1]}]
        set along [$box yMin]
      }
      notch_south {
        set on_edge [expr {$notch_box ne "" && [$box yMax] == [lindex $notch_box 1] && [$box xMin] >= [lindex $notch_box 0]}]
        set along [$box xMin]
      }
      default {
        fail pins "the table names an edge $edge"
        set on_edge 1
        set along 0
      }
    }
    if {!$on_edge} {
      fail pins "$name is not on the $edge edge"
    }
    if {$previous ne "" && $along <= $previous} {
      fail pins "$name is out of order on the $edge edge"
    }
    set previous $along
  }
}
close $table
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne [lindex $target_power_layers end]} {
          fail pins "supply pin $name is on [[$box getTechLayer] getName], not [lindex $target_power_layers end]"
        }
      }
    }
  } elseif {![dict exists $listed $name]} {
    fail pins "$name is not in the pin order table"
  }
}
puts "pins: [dict size $listed] from the pin order table"

# supply mesh on the power layers
foreach layer $target_power_layers {
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr shapes
        }
      }
    }
  }
  if {$shapes == 0} {
    fail layers "no supply strap on $layer"
  }
}

# scan chains, traced through buffers
proc loads_of {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[loads_of [$output getNet]]
      }
    } else {
      lappend loads $pin
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loads $port
    }
  }
  return $loads
}

set chained {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail chains "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next {}
    set outputs {}
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load]} {
        lappend outputs [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] + [llength $outputs] != 1} {
      fail chains "chain $chain forks or ends after $length flops ([llength $next] scan inputs, outputs [join $outputs])"
      break
    }
    if {[llength $outputs] == 1} {
      if {[lindex $outputs 0] ne "scan_out\[$chain\]"} {
        fail chains "chain $chain ends at [lindex $outputs 0]"
      }
      set ended 1
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      fail chains "chain $chain runs into [$flop getName] a second time"
      break
    }
    dict set chained [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail chains "chain $chain stops at [$flop getName], whose QN drives nothing"
      break
    }
  }
  lappend lengths $length
}
set flops 0
set enable_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      fail chains "[$inst getName] is on no chain"
    }
    lappend enable_pins [$inst findITerm SE]
  } elseif {[string match ICG* $master]} {
    lappend enable_pins [$inst findITerm SE]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail chains "[$inst getName] ($master) is a register without scan"
  }
}
puts "scan: $flops flops in [llength $lengths] chains of [join [lsort -integer -unique $lengths] {, }] flops"

# the scan enable reaches every scan flop and clock gate through a buffer tree
set port_net [[$block findBTerm scan_en] getNet]
set reached [dict create]
foreach pin [loads_of $port_net] {
  if {![string match *dbBTerm* $pin]} {
    dict set reached "[[$pin getInst] getName]/[[$pin getMTerm] getName]" 1
  }
}
foreach pin $enable_pins {
  if {![dict exists $reached "[[$pin getInst] getName]/SE"]} {
    fail scan_enable "[[$pin getInst] getName]/SE is not driven from scan_en through buffers"
  }
}
set direct [llength [$port_net getITerms]]
if {[llength $enable_pins] > $scan_enable_leaf_fanout && $direct > $scan_enable_trunk_fanout} {
  fail scan_enable "scan_en drives $direct pins directly, not a buffer tree"
}

finish floorplan_check
