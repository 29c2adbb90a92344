set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
set inverted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    set output QN
  } elseif {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    set size 4
    set output Q
  } else {
    error "no scan replacement for [$inst getName] ($master)"
  }
  set name [$inst getName]
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}_scan]
  foreach term {D CLK} {
    set pin [$inst findITerm $term]
    set net [$pin getNet]
    $pin disconnect
    [$flop findITerm $term] connect $net
  }
  set pin [$inst findITerm $output]
  set net [$pin getNet]
  $pin disconnect
  odb::dbInst_destroy $inst
  $flop rename $name
  [$flop findITerm SE] connect $scan_enable

  # the scan flop has only QN: restore Q through an inverter
  if {$output eq "Q"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_output]
    set inverted_net [odb::dbNet_create $block ${name}_inverted]
    [$flop findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $net
    incr inverted
  } else {
    [$flop findITerm QN] connect $net
  }
  incr replaced
}
puts "scan replacement: $replaced flops, $inverted of them with an output inverter"

set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "logic cell area after scan replacement: %.0f um2" [expr {$logic_area / 1e6}]]
