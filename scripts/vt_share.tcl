source [file join [file dirname [info script]] layout_read.tcl]

# the specification's limit on SLVT cells
set slvt_limit 0.32

set counts [dict create R 0 L 0 SL 0 SRAM 0]
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_class $master] ne "logic"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> vt]} {
    fail threshold "[$inst getName] ([$master getName]) has no threshold flavour in its name"
    continue
  }
  dict incr counts $vt
  incr logic
}
if {$logic == 0} {
  fail cells "the layout has no logic cells"
  finish vt_share
}
foreach {vt name} {R RVT L LVT SL SLVT SRAM SRAM} {
  puts [format "%-5s %7d cells %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $logic}]]
}
set share [expr {double([dict get $counts SL]) / $logic}]
if {$share > $slvt_limit} {
  fail slvt [format "%.1f%% of %d logic cells are SLVT, the limit is %.0f%%" [expr {100 * $share}] $logic [expr {100 * $slvt_limit}]]
}
finish vt_share
