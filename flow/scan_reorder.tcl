# Each chain keeps its flops, and the flops on one leaf of the clock tree follow each other. A link
# within a leaf meets hold. From each leaf the chain goes on to the nearest leaf that the clock reaches
# no later at FF, unless that costs a detour, so that few links between leaves need hold buffers.
set block [ord::get_db_block]

proc chain_load {net} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return $pin
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [chain_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# the pin or port on a net that leads to the scan output, through buffers
proc chain_end {net port} {
  if {[$port getNet] eq $net} {
    return $port
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      if {[chain_end [[$inst findITerm Y] getNet] $port] ne ""} {
        return $pin
      }
    }
  }
  return ""
}

# true when the buffers from this input on drive nothing but the way to the port
proc port_path_only {pin port} {
  set net [[[$pin getInst] findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : ""}}] ""]
  if {[$port getNet] eq $net} {
    return [expr {[llength $loads] == 0}]
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  return [port_path_only [lindex $loads 0] $port]
}

set links_between 0
set links_within 0
set ports_moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set flops {}
  set pin [chain_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set tail ""
  while {$pin ne "" && $tail eq ""} {
    set flop [$pin getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    set tail [chain_end $net $port]
    set pin [chain_load $net]
  }
  if {$tail eq ""} {
    error "scan chain $chain does not end at scan_out\[$chain\]"
  }

  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set places {}
  dict for {leaf members} $leaves {
    set xs {}
    set ys {}
    foreach flop $members {
      lassign [$flop getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set arrival [lindex [pin_latency "[[lindex $members 0] getName]/CLK" fast] 0]
    set unit [$block getDbUnitsPerMicron]
    dict set places $leaf [list [expr {[mean $xs] / $unit}] [expr {[mean $ys] / $unit}] $arrival]
  }
  set leaf [lindex [dict keys $leaves] 0]
  set left [lrange [dict keys $leaves] 1 end]
  set order [dict get $leaves $leaf]
  while {[llength $left]} {
    lassign [dict get $places $leaf] x y arrival
    set nearest ""
    set nearest_no_later ""
    foreach candidate $left {
      lassign [dict get $places $candidate] candidate_x candidate_y candidate_arrival
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $candidate
        set nearest_distance $distance
      }
      if {$candidate_arrival <= $arrival + $scan_leaf_tolerance
          && ($nearest_no_later eq "" || $distance < $no_later_distance)} {
        set nearest_no_later $candidate
        set no_later_distance $distance
      }
    }
    set leaf $nearest
    if {$nearest_no_later ne "" && $no_later_distance <= $nearest_distance + $scan_leaf_detour} {
      set leaf $nearest_no_later
    }
    set left [lsearch -all -inline -not -exact $left $leaf]
    set order [concat $order [dict get $leaves $leaf]]
  }

  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  # A buffer on the way to the port that also drives logic stays with that logic, and the port alone
  # moves to the new end of the chain.
  if {$tail ne $port && ![port_path_only $tail $port]} {
    set tail $port
    incr ports_moved
  }
  $tail disconnect
  $tail connect $previous
  incr links_between [expr {[dict size $leaves] - 1}]
  incr links_within [expr {[llength $flops] - [dict size $leaves]}]
}

# buffers left without a load by the new order, spares aside
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan chains reordered by clock leaf: $links_within links within a leaf, $links_between between leaves, $removed buffers removed, $ports_moved ports moved off shared buffers"
