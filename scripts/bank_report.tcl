set scripts_dir [file dirname [info script]]
source $scripts_dir/../flow/load.tcl
# The router writes a database that OpenROAD can't read, so the layout comes from its DEF.
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# tag and reference SRAMs of each fingerprint bank
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"
      && [regexp {^g_fp_bank\\\[([0-9]+)\\\]\.u_bank\.u_(tag|ref)_sram\.} [$inst getName] -> bank role]} {
    dict set banks $bank $role [$inst getName]
  }
}
puts "fingerprint banks found: [dict size $banks]"

proc plain {name} {
  string map {\\ ""} $name
}

# launch and capture clock arrival of a path, from its report
proc clock_arrivals {from to} {
  with_output_to_variable text [list report_checks -path_delay max -from $from -to $to -digits 1]
  set arrivals [regexp -all -inline {([-0-9.]+) +[-0-9.]+ +clock network delay} $text]
  if {[llength $arrivals] != 4} {
    error "no clock arrivals in the path from $from to $to"
  }
  return [list [lindex $arrivals 1] [lindex $arrivals 3]]
}

set table [open $::env(TIMING).new w]
set paths_report [open $::env(PATHS) w]
puts $table [join {bank tag reference slack start endpoint endpoints foreign unreached launch capture capture_slack capture_start} \t]
foreach bank [lsort -integer [dict keys $banks]] {
  set tag [expr {[dict exists $banks $bank tag] ? [dict get $banks $bank tag] : ""}]
  set reference [expr {[dict exists $banks $bank ref] ? [dict get $banks $bank ref] : ""}]

  # every endpoint reached from either SRAM, and the worst path
  # A path object lives only until the next search, so its figures are taken at once.
  set slack ""
  set endpoints {}
  set unreached {}
  foreach name [list $tag $reference] role {tag reference} {
    if {$name eq ""} {
      continue
    }
    set paths [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      lappend unreached $role
    }
    foreach path $paths {
      set pin [get_property $path endpoint]
      dict set endpoints [get_full_name $pin] $pin
    }
    if {[llength $paths] && ($slack eq "" || [get_property [lindex $paths 0] slack] < $slack)} {
      set slack [get_property [lindex $paths 0] slack]
      set start [get_full_name [get_property [lindex $paths 0] startpoint]]
      set endpoint_pin [get_property [lindex $paths 0] endpoint]
      set worst_sram $name
    }
  }
  if {$slack eq ""} {
    puts "bank $bank: no path from its SRAMs"
    puts $table [join [list $bank [plain $tag] [plain $reference] none - - 0 0 [join $unreached ,] - - - -] \t]
    continue
  }
  set endpoint [get_full_name $endpoint_pin]

  # Only the bank's own stage 2 registers should capture its read data.
  set prefix "g_fp_bank\[$bank\].u_bank.stage2_"
  set foreign 0
  foreach name [dict keys $endpoints] {
    if {[string first $prefix $name] != 0 || ![string match */D $name]} {
      incr foreign
      puts "bank $bank: read data reaches $name"
    }
  }

  lassign [clock_arrivals [get_cells $worst_sram] $endpoint_pin] launch capture

  # worst path into the same registers from any start, to show what else shares the cycle
  set capture_pins [dict values $endpoints]
  set capture_worst [lindex [find_timing_paths -to $capture_pins -path_delay max -group_path_count 1] 0]
  set capture_slack [get_property $capture_worst slack]
  set capture_start [get_full_name [get_property $capture_worst startpoint]]

  puts $table [join [list $bank [plain $tag] [plain $reference] [format %.1f $slack] $start $endpoint \
    [dict size $endpoints] $foreign [expr {[llength $unreached] ? [join $unreached ,] : "-"}] [format %.1f $launch] [format %.1f $capture] [format %.1f $capture_slack] $capture_start] \t]
  puts [format "bank %d: slack %.1f ps from %s to %s, %d endpoints" $bank $slack $start $endpoint [dict size $endpoints]]

  puts $paths_report "bank $bank, worst path from its SRAMs"
  with_output_to_variable text [list report_checks -path_delay max -from [get_cells $worst_sram] -fields {slew capacitance fanout} -digits 1]
  puts $paths_report $text
  puts $paths_report "bank $bank, worst path into the registers that capture its read data"
  with_output_to_variable text [list report_checks -path_delay max -to $capture_pins -fields {slew capacitance fanout} -digits 1]
  puts $paths_report $text
}
close $paths_report

# A table without this line was cut short.
puts $table "complete"
close $table
file rename -force $::env(TIMING).new $::env(TIMING)
