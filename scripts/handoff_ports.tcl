# Every port has a minimum delay of 0 ps against the mean clock arrival at the registers. The worst
# hold path of each group gives, at the clk pin, how long the top must hold an input after the clock
# edge, and how soon after it an output of the block can change. Times are in ps.
proc port_report {file mode corner groups} {
  set report [open $file w]
  puts $report [format "%s %s: mean clock arrival %.1f ps" $mode $corner [mean_clock_arrival clk]]
  puts $report [format "  %-8s %-9s %6s %11s %11s %13s  %s" group direction ports "hold slack" "held until" "changes from" "worst port"]

  foreach {group patterns} $groups {
    foreach direction {input output} {
      set ports [get_ports $patterns -filter "direction == $direction"]
      if {![llength $ports]} {
        continue
      }
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay min]
      } else {
        set ends [find_timing_paths -to $ports -path_delay min]
      }
      if {![llength $ends]} {
        error "no hold path at the $group ${direction}s in $mode mode at $corner"
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set points [get_property $end points]
      if {$direction eq "input"} {
        set start [lindex $points 0]
        set port [get_full_name [get_property $start pin]]
        set held [format %.1f [expr {[get_property $start arrival] - $slack}]]
        set changes -
      } else {
        set finish [lindex $points end]
        set port [get_full_name [get_property $finish pin]]
        set held -
        set changes [format %.1f [get_property $finish arrival]]
      }
      puts $report [format "  %-8s %-9s %6d %11.1f %11s %13s  %s" $group $direction [llength $ports] $slack $held $changes $port]
    }
  }
  close $report
}
