# a macro turned on its side, a cell in the notch, a pin on the wrong edge and a broken chain
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

set die [$block getDieArea]
[$block findInst scan_enable_buffer_0_0] setLocation [expr {[$die xMax] - 5000}] [expr {[$die yMax] - 5000}]

set port [$block findBTerm dsc_valid]
set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
odb::dbBPin_destroy [lindex [$port getBPins] 0]
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer 10000 [$die yMin] 10024 [expr {[$die yMin] + 84}]
$pin setPlacementStatus PLACED

[lindex [[[$block findBTerm {scan_in[3]}] getNet] getITerms] 0] disconnect
