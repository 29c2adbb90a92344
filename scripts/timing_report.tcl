# worst slack and total negative slack of setup and hold at each corner, in ps
proc timing_summary {file scenes} {
  set report [open $file w]
  puts $report [format "%-8s %12s %14s %10s %12s %14s %10s" corner setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach scene $scenes {
    set figures {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -scene $scene] 0] slack]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      lappend figures $worst $total [llength $paths]
    }
    puts $report [format "%-8s %12.1f %14.1f %10d %12.1f %14.1f %10d" $scene {*}$figures]
  }
  close $report
}

proc output_nets {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  return $nets
}

proc port_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# endpoints under a hold margin at each corner, by unit and kind of pin, as hold repair finds them
proc hold_endpoints_report {file scenes margin} {
  set report [open $file w]
  foreach scene $scenes {
    set kinds {}
    set units {}
    set paths [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] eq "output" && [llength [get_ports -quiet [get_full_name $pin]]]} {
        set kind "output port"
        set unit "top level"
      } else {
        set cell [get_cells -of_objects $pin]
        set kind "[regsub {_ASAP7.*} [get_property $cell ref_name] {}] [regsub {\[.*} [get_property $pin lib_pin_name] {}]"
        set unit [lindex [split [get_full_name $cell] .] 0]
        if {![regexp {^[ug]_} $unit]} {
          set unit "top level"
        }
      }
      dict incr kinds $kind
      dict incr units $unit
    }
    puts $report "corner $scene: [llength $paths] endpoints under $margin ps"
    foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
      puts $report [format "  %-28s %8d" $kind $count]
    }
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
      puts $report [format "  %-28s %8d" $unit $count]
    }
  }
  close $report
}

# Cells that a step added, counted by the kind of pin that they serve and by unit: a new cell
# serves the first pins behind it that belong to older cells or ports.
proc added_cells_report {file before} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  set kinds {}
  set units {}
  dict for {name inst} $added {
    set served {}
    set nets [output_nets $inst]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set load [$pin getInst]
        if {[dict exists $added [$load getName]]} {
          lappend nets {*}[output_nets $load]
        } else {
          lappend served $pin
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend served port
      }
    }
    foreach pin [lrange $served 0 0] {
      if {$pin eq "port"} {
        set kind "output port"
        set unit top
      } else {
        set master [[$pin getInst] getMaster]
        set term [[$pin getMTerm] getName]
        if {[string match fakeram* [$master getName]]} {
          set kind "SRAM $term"
        } elseif {[string match SDF* [$master getName]]} {
          set kind "flop $term"
        } elseif {[string match ICG* [$master getName]]} {
          set kind "clock gate $term"
        } elseif {[port_buffer [$pin getInst]]} {
          set kind "port buffer"
        } else {
          set kind "logic"
        }
        regsub {\[[0-9]+\]$} $kind {} kind
        set unit [lindex [split [string map {\\ ""} [[$pin getInst] getName]] .] 0]
        if {![regexp {^[ug]_} $unit]} {
          set unit "top level"
        }
      }
      dict incr kinds $kind
      dict incr units $unit
    }
  }
  set report [open $file w]
  puts $report "added cells: [dict size $added]"
  puts $report ""
  puts $report [format "%-28s %8s" "pin served" cells]
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts $report [format "%-28s %8d" $kind $count]
  }
  puts $report ""
  puts $report [format "%-28s %8s" unit cells]
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $report [format "%-28s %8d" $unit $count]
  }
  close $report
}
