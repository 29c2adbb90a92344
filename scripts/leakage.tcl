foreach name {PLATFORM_DIR DEF OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "FAIL missing input: $name is not set"
  }
}
if {![file readable $::env(DEF)]} {
  error "FAIL missing input: $::env(DEF)"
}

# leakage does not depend on activity, so the slow corner's views and the layout's cells suffice
set corners {default SS}
source [file join [file dirname [info script]] .. flow load.tcl]
read_def $::env(DEF)

# every cell with a function must have a view, or its leakage is lost
set unmodelled 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    incr unmodelled
    if {$unmodelled <= 5} {
      puts "FAIL no timing view: [$inst getName] ([$master getName])"
    }
  }
}
if {$unmodelled > 0} {
  error "FAIL leakage: $unmodelled cells have no timing view"
}

set report $::env(OUTPUT).power
report_power -digits 6 > $report
set groups {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total) +\S+ +\S+ +(\S+) +\S+} $line -> group leakage]} {
    dict set groups $group $leakage
  }
}
close $file
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
    error "FAIL leakage: no $group row in $report"
  }
}
# leakage of each instance, which the power breakdown sums by group
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
  set table [open $::env(INSTANCES) w]
  puts $table [join {instance cell leakage_w} \t]
  set scene [sta::cmd_scene]
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      [lindex [sta::instance_power $inst $scene] 2]] \t]
  }
  puts $table complete
  close $table
}

set cells_mw [expr {1e3 * ([dict get $groups Total] - [dict get $groups Macro])}]
set macros_mw [expr {1e3 * [dict get $groups Macro]}]
if {$cells_mw <= 0} {
  error "FAIL leakage: the standard cells leak $cells_mw mW"
}
set output [open $::env(OUTPUT) w]
puts $output "layout $::env(DEF)"
puts $output [format "leakage at SS: standard cells %.3f mW, SRAMs %.3f mW (typical view), total %.3f mW" \
  $cells_mw $macros_mw [expr {$cells_mw + $macros_mw}]]
close $output
puts [format "leakage at SS: standard cells %.3f mW, SRAMs %.3f mW" $cells_mw $macros_mw]
