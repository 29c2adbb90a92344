source [file join [file dirname [info script]] layout_read.tcl]

# the plan's cell estimate and the specification's ceiling
set planned_cells 52000
set limits [open [file join [file dirname [info script]] .. signoff dwb.limits.toml]]
if {![regexp -line {^cells\s*=\s*(\d+)} [read $limits] -> cell_limit]} {
  error "no cells entry in dwb.limits.toml"
}
close $limits

set classes {macros {} taps {} fill {} antenna {} scan_flops {} other_registers {} clock_gates {} buffers {} inverters {} ties {} combinational {}}
set counts [dict create]
foreach class [dict keys $classes] {
  dict set counts $class 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  switch [cell_class $master] {
    macro {
      set class macros
    }
    tap {
      set class taps
    }
    fill {
      set class fill
    }
    antenna {
      set class antenna
    }
    logic {
      if {[string match SDF* $name]} {
        set class scan_flops
      } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        set class other_registers
        fail register "[$inst getName] ($name) is a register without scan"
      } elseif {[string match ICG* $name]} {
        set class clock_gates
      } elseif {[regexp {^(BUF|HB)} $name]} {
        set class buffers
      } elseif {[regexp {^(INV|CKINV)} $name]} {
        set class inverters
      } elseif {[string match TIE* $name]} {
        set class ties
      } else {
        set class combinational
      }
    }
    default {
      fail class "[$inst getName] ($name) is of LEF class [$master getType], which no class takes"
      continue
    }
  }
  dict incr counts $class
}

set logic 0
foreach class {scan_flops other_registers clock_gates buffers inverters ties combinational} {
  incr logic [dict get $counts $class]
}
dict for {class count} $counts {
  puts [format "%-16s %7d" $class $count]
}
puts [format "%-16s %7d (%.0f%% of the planned %d)" logic $logic [expr {100.0 * $logic / $planned_cells}] $planned_cells]
if {$logic > $cell_limit} {
  fail cells "$logic logic cells, above the limit of $cell_limit"
}
finish cell_classes
