# Each chain keeps its flops, and the flops on one leaf of the clock tree follow each other, in the
# order in which the chain first reaches the leaf. A link within a leaf meets hold, so shift hold
# repair is left with the links between leaves.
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

set links_between 0
set links_within 0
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
  set order [concat {*}[dict values $leaves]]

  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  incr links_between [expr {[dict size $leaves] - 1}]
  incr links_within [expr {[llength $flops] - [dict size $leaves]}]
}

# buffers left without a load by the new order
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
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
puts "scan chains reordered by clock leaf: $links_within links within a leaf, $links_between between leaves, $removed buffers removed"
