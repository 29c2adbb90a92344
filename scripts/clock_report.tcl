# sinks of a clock net, through the buffers and gates of the tree: {pin gate} with gate empty when
# no clock gate lies on the way
proc clock_sinks {net gate} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] && ![$pin isClocked]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet] $gate]]
    } elseif {[string match ICG* $master]} {
      if {[[$pin getMTerm] getName] eq "CLK"} {
        set sinks [concat $sinks [clock_sinks [[$inst findITerm GCLK] getNet] [$inst getName]]]
      }
    } elseif {[$pin isClocked] || [string match fakeram* $master]} {
      lappend sinks [list $pin $gate]
    }
  }
  return $sinks
}

# A pin's latency is taken midway between its early and late arrival, as sign-off's port budgets
# count it. Times are in ps.
proc pin_latency {name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $name in $scene"
  }
  return [list $early $late]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# insertion delay and skew at the flops, gated branches, SRAMs against the flops that feed them,
# and the flops on port paths against the mean, for each corner
proc clock_report {file scenes} {
  set block [ord::get_db_block]
  set sinks [clock_sinks [[$block findBTerm clk] getNet] {}]
  set report [open $file w]

  # flops next to the ports, from the data paths of the ports alone
  set port_flops {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_flops [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    dict set port_flops [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] 1
  }

  foreach scene $scenes {
    set flops {}
    set gated {}
    set free {}
    set slews {}
    set by_gate {}
    set srams {}
    set latency {}
    foreach sink $sinks {
      lassign $sink pin gate
      set inst [$pin getInst]
      set name "[$inst getName]/[[$pin getMTerm] getName]"
      lassign [pin_latency $name $scene] early late
      set middle [expr {($early + $late) / 2}]
      dict set latency [string map {\\ ""} [$inst getName]] $middle
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend srams [list $inst $middle $early $late]
        continue
      }
      lappend flops $middle
      lappend slews [get_property [get_pins $name] slew_max_rise]
      if {$gate eq ""} {
        lappend free $middle
      } else {
        lappend gated $middle
        dict lappend by_gate $gate $middle
      }
    }
    set average [mean $flops]
    set lowest [tcl::mathfunc::min {*}$flops]
    set highest [tcl::mathfunc::max {*}$flops]

    puts $report "corner $scene"
    puts $report [format "  insertion delay at %d flops: min %.1f mean %.1f max %.1f, skew %.1f" \
      [llength $flops] $lowest $average $highest [expr {$highest - $lowest}]]
    puts $report [format "  free flops: %d, mean %.1f, min %.1f, max %.1f" [llength $free] [mean $free] \
      [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free]]
    puts $report [format "  gated flops: %d behind %d gates, mean %.1f, min %.1f, max %.1f" [llength $gated] \
      [dict size $by_gate] [mean $gated] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]
    set offsets {}
    dict for {gate values} $by_gate {
      lappend offsets [list $gate [expr {[mean $values] - $average}]]
    }
    set offsets [lsort -real -index 1 $offsets]
    puts $report [format "  gate branches against the mean: earliest %s %.1f, latest %s %.1f" \
      {*}[lindex $offsets 0] {*}[lindex $offsets end]]
    puts $report [format "  largest slew at a flop clock pin, either corner: %.1f" [tcl::mathfunc::max {*}$slews]]

    set port_offsets {}
    set farthest {}
    foreach flop [dict keys $port_flops] {
      if {[dict exists $latency $flop]} {
        set offset [expr {[dict get $latency $flop] - $average}]
        lappend port_offsets [expr {abs($offset)}]
        if {![llength $farthest] || abs($offset) > abs([lindex $farthest 1])} {
          set farthest [list $flop $offset]
        }
      }
    }
    puts $report [format "  flops on port paths: %d, farthest from the mean %.1f" [llength $port_offsets] \
      [tcl::mathfunc::max {*}$port_offsets]]
    puts $report [format "  farthest port flop: %s %+.1f" {*}$farthest]

    puts $report [format "  %-48s %8s %8s %8s %8s" sram latency early late feeding]
    foreach sram [lsort -index 0 $srams] {
      lassign $sram inst middle early late
      set feeding {}
      set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
      foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $pin is_clock]} {
          continue
        }
        set cell [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
        if {[dict exists $latency $cell]} {
          lappend feeding [dict get $latency $cell]
        }
      }
      set source [expr {[llength $feeding] ? [format %8.1f [mean $feeding]] : [format %8s -]}]
      puts $report [format "  %-48s %8.1f %8.1f %8.1f %s" [$inst getName] $middle $early $late $source]
    }
  }
  close $report
}
