set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow settings.tcl]

# a case from tests/cases damages the design before it is judged
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set failures 0
set failures_by_item [dict create]
proc fail {item message} {
  dict incr ::failures_by_item $item
  if {[dict get $::failures_by_item $item] <= 10} {
    puts "FAIL $item: $message"
  }
  incr ::failures
}

proc finish {check} {
  dict for {item count} $::failures_by_item {
    if {$count > 10} {
      puts "FAIL $item: [expr {$count - 10}] more"
    }
  }
  if {$::failures > 0} {
    puts "$check: $::failures failed"
    exit 1
  }
  puts "$check: passed"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc cell_class {master} {
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    return macro
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    return fill
  }
  if {$type eq "CORE_ANTENNACELL"} {
    return antenna
  }
  if {$type ne "CORE" && ![string match CORE_TIE* $type]} {
    return unknown
  }
  return logic
}
