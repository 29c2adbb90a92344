set scripts_dir [file dirname [info script]]
foreach name {PLATFORM_DIR DEF SPEF SDC CORNER TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "FAIL missing input: $name is not set"
  }
}
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "FAIL missing input: $file"
  }
}

# One corner per session, because with several corners loaded the fast corner can get slow delays.
# Setup is timed at SS and hold at FF.
set analyses {slow {SS max} fast {FF min}}
set corner $::env(CORNER)
if {![dict exists $analyses $corner]} {
  error "FAIL unknown corner $corner, not one of [dict keys $analyses]"
}
lassign [dict get $analyses $corner] process delay
set corners [list $corner $process]
source $scripts_dir/../flow/load.tcl
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# worst path to each endpoint: {endpoint {slack start}}
set worst {}
set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 10000000 -endpoint_path_count 1]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
    dict set worst $endpoint [list $slack [get_property $path startpoint]]
  }
}
if {![dict size $worst]} {
  error "FAIL empty corner: no $delay path at $corner"
}
puts "$corner: [dict size $worst] endpoints with a $delay path"

proc master {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  get_property [get_cells -of_objects $pin] ref_name
}

# Every endpoint of the timer goes in the table. One without a path has its slack as "-".
set rows {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  if {[dict exists $worst $name]} {
    lassign [dict get $worst $name] slack start
    lappend rows [list $name $direction [master $pin] [get_full_name $start] [master $start] [format %.2f $slack]]
    dict unset worst $name
  } else {
    lappend rows [list $name $direction [master $pin] - - -]
  }
}
if {[dict size $worst]} {
  error "FAIL [dict size $worst] path ends are not in the timer's endpoint list, such as [lindex [dict keys $worst] 0]"
}

# Read-compare paths often end at registers whose worst path starts elsewhere, so the worst path
# from the fingerprint bank SRAMs is also taken at any endpoint.
set bank_srams {}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram_*" *] {
  if {[string first "g_fp_bank\[" [get_full_name $cell]] == 0} {
    lappend bank_srams $cell
  }
}
if {![llength $bank_srams]} {
  error "FAIL no fingerprint bank SRAM in $::env(DEF)"
}
set path [lindex [find_timing_paths -from $bank_srams -path_delay $delay -scene $corner] 0]
if {$path eq ""} {
  error "FAIL no $delay path from the fingerprint bank SRAMs at $corner"
}
set read_compare [list [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
  [get_full_name [get_property $path endpoint]]]

# worst first, then endpoints without a path
set timed [lsort -real -index 5 [lsearch -all -inline -not -index 5 $rows -]]
set untimed [lsort -index 0 [lsearch -all -inline -index 5 $rows -]]

set table [open $::env(TABLE).new w]
puts $table "layout\t$::env(DEF)"
puts $table "corner\t$corner\t$process\t$delay"
puts $table "period\t[format %.1f [get_property [get_clocks clk] period]]"
puts $table "read-compare\t[join $read_compare \t]"
puts $table [join {endpoint direction end_master start start_master slack} \t]
foreach row [concat $timed $untimed] {
  puts $table [join $row \t]
}

# A table without this line was cut short.
puts $table complete
close $table
file rename -force $::env(TABLE).new $::env(TABLE)
puts "$corner: [llength $timed] endpoints timed, [llength $untimed] without a path"
