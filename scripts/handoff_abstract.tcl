set scripts_dir [file dirname [info script]]
source $scripts_dir/../flow/load.tcl
source $scripts_dir/../flow/settings.tcl
# The router writes a database that OpenROAD can't read, so the layout comes from its DEF.
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply pins on every strap of the top layers
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  set pinned {}
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      lappend pinned [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set added 0
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set strap [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$layer getName] ni $power_layers || $strap in $pinned} {
        continue
      }
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $layer {*}[lrange $strap 1 end]
      $pin setPlacementStatus FIRM
      lappend pinned $strap
      incr added
    }
  }
  puts "$name: [llength $pinned] pin shapes on $power_layers, $added of them added from the straps"
}

# Everything inside is left out, and the signal layers are covered over the L instead, since the
# block is routed through on every one of them. The notch stays free for the mapping engine.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  odb::dbInst_destroy $inst
}

# The outline's corners come from the DEF's DIEAREA line, because OpenROAD hands the die polygon's
# points to Tcl as an opaque vector.
set def [open $::env(DEF)]
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units
  if {[string match "DIEAREA *" $line]} {
    break
  }
}
close $def
set scale [expr {[$block getDbUnitsPerMicron] / $def_units}]
set outline [$block getDieArea]
foreach {- x y} [regexp -all -inline {\( (-?[0-9]+) (-?[0-9]+) \)} $line] {
  set x [expr {$x * $scale}]
  set y [expr {$y * $scale}]
  if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
if {![info exists notch_x]} {
  error "no notch corner in the outline: $line"
}
set covers [list \
  [list [$outline xMin] [$outline yMin] [$outline xMax] $notch_y] \
  [list [$outline xMin] $notch_y $notch_x [$outline yMax]]]
set top [[$tech findLayer $top_routing_layer] getRoutingLevel]
set covered {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} {
    continue
  }
  foreach cover $covers {
    odb::dbObstruction_create $block $layer {*}$cover
  }
  lappend covered [$layer getName]
}
puts "obstructions over the L on $covered"

# The abstract writer obstructs every layer outside the die's polygon, which would close the notch to
# the mapping engine, so the die is handed to it as its bounding box.
set bounding [odb::Rect]
$bounding init [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
$block setDieArea $bounding

write_abstract_lef -bloat_factor 0 $::env(LEF)
