set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block $name]
  }
  return [$port getNet]
}

proc output_net {inst term} {
  set pin [$inst findITerm $term]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_$term]
  }
  return [$pin getNet]
}

# a tied output loses its tie cell and buffers once the chain drives it
proc remove_constant_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_constant_driver $input
    }
  }
}

# chains by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set chain_length [expr {($count + $scan_chains - 1) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    remove_constant_driver $tied
  }
  puts "scan chain $chain: [llength $order] flops"
}

# scan enable tree
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

set root [port_net scan_en]
set sinks {}
foreach pin [$root getITerms] {
  lassign [[$pin getInst] getLocation] x y
  lappend sinks [list $pin $x $y]
}
set level 0
set buffers 0
set fanout $scan_enable_leaf_fanout
set cell $scan_enable_leaf_buffer
while {[llength $sinks] > 1} {
  set parents {}
  set index 0
  foreach group [split_sinks $sinks $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block [$db findMaster $cell] scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    foreach sink $group {
      set pin [lindex $sink 0]
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend parents [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set sinks $parents
  set fanout $scan_enable_trunk_fanout
  set cell $scan_enable_trunk_buffer
  incr level
}
puts "scan enable tree: $buffers buffers in $level levels"
