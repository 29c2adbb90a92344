proc eco_net {block kind name} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {$kind eq "routed"} {
    error "net $name is not in the design"
  }
  return [odb::dbNet_create $block $name]
}

proc eco_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the design"
  }
  return $inst
}

# Nets that the flow keeps from repair (scan enable, clock) take new pins all the same.
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc detach {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Creates the gates and registers of the patched cones and moves the changed registers' data pins
# onto them. Returns the moved pins and, by name, the nets that lost a load, the data nets that
# repair may work on and every net whose pins changed.
proc apply_cone_edits {gates registers moves} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set touched {}
  set rerouted {}
  set dead {}
  set moved {}

  foreach gate $gates {
    lassign $gate name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin kind net_name} $pins {
      set net [eco_net $block $kind $net_name]
      attach [pin_of $inst $pin] $net
      dict set touched [$net getName] 1
    }
  }

  # an added register takes its clock and scan enable from a neighbour on the same clock gate, and
  # goes into the scan chain just ahead of it
  foreach register $registers {
    lassign $register name master_name neighbour_name output
    set master [$db findMaster $master_name]
    set neighbour [eco_inst $block $neighbour_name]
    set inst [odb::dbInst_create $block $master $name]
    foreach pin {CLK SE} {
      set net [[pin_of $neighbour $pin] getNet]
      attach [pin_of $inst $pin] $net
      dict set rerouted [$net getName] 1
    }
    set output_net [eco_net $block new $output]
    attach [pin_of $inst QN] $output_net
    set scan_in [pin_of $neighbour SI]
    set scan_net [$scan_in getNet]
    detach $scan_in
    attach $scan_in $output_net
    attach [pin_of $inst SI] $scan_net
    foreach net [list $output_net $scan_net] {
      dict set touched [$net getName] 1
    }
  }

  foreach move $moves {
    lassign $move name pin kind net_name
    set inst [eco_inst $block $name]
    set iterm [pin_of $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      detach $iterm
      dict set dead [$old getName] 1
      dict set touched [$old getName] 1
    }
    set net [eco_net $block $kind $net_name]
    attach $iterm $net
    dict set touched [$net getName] 1
    lappend moved "$name/$pin"
  }
  return [dict create moved $moved dead [dict keys $dead] repair [dict keys $touched] \
    reroute [dict keys [dict merge $touched $rerouted]]]
}

proc signal_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Removes the gates that drive nothing any more, back through their inputs. Registers, clock
# gates, macros and cells of the clock tree are never removed.
proc remove_dead_logic {names} {
  set block [ord::get_db_block]
  set removed {}
  set ::eco_pruned_nets {}
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [signal_loads $net] > 0 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
        continue
      }
      if {[llength [$inst getITerms]] == 0} {
        continue
      }
      set outputs_used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [signal_loads [$iterm getNet]] > 0} {
          set outputs_used 1
        }
      }
      if {$outputs_used} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getNet] getName]
        }
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      lappend ::eco_pruned_nets {*}$inputs
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      foreach output $outputs {
        set output_net [$block findNet $output]
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
          odb::dbNet_destroy $output_net
        }
      }
      lappend names {*}$inputs
    }
  }
  return $removed
}

proc new_instances {start_cells} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Puts each new cell at the mean of the cells that it connects to. Cells that connect only to other
# new cells follow in later rounds.
proc place_near_connections {insts} {
  set placed {}
  set waiting $insts
  for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
    set next {}
    foreach inst $waiting {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[$other_inst isPlaced] || [dict exists $placed [$other_inst getName]]} {
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} {
        lappend next $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
    set waiting $next
  }
  if {[llength $waiting]} {
    error "[llength $waiting] new cells connect to nothing placed"
  }

  # A chain of new gates starts at the mean of its ends. Rounds of averaging over every neighbour,
  # new ones included, spread it along the way between them before legalization.
  set neighbours {}
  foreach inst $insts {
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others [$other getInst]
        }
      }
      if {[llength $others] == 0 || [llength $others] > $::eco_net_spread_limit} {
        continue
      }
      set weight [expr {1.0 / [llength $others]}]
      foreach other $others {
        lappend links $other $weight
      }
    }
    dict set neighbours $inst $links
  }
  for {set round 0} {$round < $::eco_spread_rounds} {incr round} {
    set moves {}
    dict for {inst links} $neighbours {
      set sum_x 0.0
      set sum_y 0.0
      set sum_weight 0.0
      foreach {other weight} $links {
        lassign [$other getLocation] x y
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_weight [expr {$sum_weight + $weight}]
      }
      if {$sum_weight > 0} {
        lappend moves $inst [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]
      }
    }
    foreach {inst x y} $moves {
      $inst setLocation $x $y
    }
  }
}

proc lock_instances {start_cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_instances {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# nets of the new cells and the named nets that still exist
proc changed_nets {new_cells names} {
  set block [ord::get_db_block]
  set changed {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set changed $name $net
    }
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] in {CLK SE}} {
        continue
      }
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed [$net getName] $net
      }
    }
  }
  return [dict values $changed]
}

# Keeps the repair off every cell and net of the release that the patch does not touch.
proc hold_everything_else {start_cells changed_nets} {
  set block [ord::get_db_block]
  set open {}
  foreach net $changed_nets {
    dict set open [$net getName] 1
  }
  set ::eco_held_insts {}
  set ::eco_held_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::eco_held_insts $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $open [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::eco_held_nets $net
    }
  }
}

proc release_holds {start_cells} {
  foreach inst $::eco_held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $::eco_held_nets {
    $net setDoNotTouch 0
  }
}

proc clear_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# cells added, removed, resized and moved against the release
proc eco_cell_report {file start_cells removed} {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    if {![dict exists $start_cells $name]} {
      lappend added "$name $master"
      continue
    }
    dict set seen $name 1
    lassign [dict get $start_cells $name] start_master start_location
    if {$start_master ne $master} {
      lappend resized "$name $start_master $master"
    }
    if {$start_location ne [$inst getLocation]} {
      lappend moved "$name $start_location [$inst getLocation]"
    }
  }
  set gone {}
  dict for {name value} $start_cells {
    if {![dict exists $seen $name] && ![string match FILLER* [lindex $value 0]]} {
      lappend gone "$name [lindex $value 0]"
    }
  }
  set out [open $file w]
  puts $out "cells added [llength $added]"
  puts $out "cells removed [llength $gone]"
  puts $out "cells resized [llength $resized]"
  puts $out "cells moved [llength $moved]"
  foreach line $added {
    puts $out "added $line"
  }
  foreach line $gone {
    puts $out "removed $line"
  }
  foreach line $resized {
    puts $out "resized $line"
  }
  foreach line $moved {
    puts $out "moved $line"
  }
  close $out
  puts "eco: [llength $added] cells added, [llength $gone] removed, [llength $resized] resized, [llength $moved] moved"
}
