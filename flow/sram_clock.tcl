# Every SRAM input needs 50 ps of hold, which a flop clocked with the SRAM meets only through hold
# buffers on every address, data and enable bit. Each SRAM's clock buffer therefore moves to an
# earlier net of the ungated tree, by what its inputs lack in hold at the fast corner, as far as
# their setup at the slow corner allows. Read paths out of the SRAM gain what the inputs give up.
set block [ord::get_db_block]

# nets of the tree above the clock gates, without the SRAM buffers' own nets
proc trunk_nets {net} {
  set nets [list $net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match clkbuf_* [$inst getName]]} {
      set nets [concat $nets [trunk_nets [[$inst findITerm Y] getNet]]]
    }
  }
  return $nets
}

proc pin_middle {name scene} {
  lassign [pin_latency $name $scene] early late
  expr {($early + $late) / 2}
}

proc pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# The tree builder gives each SRAM buffer's net a root buffer of its own, which only delays the SRAM
# by one more stage, so the SRAM goes back onto its buffer's net.
proc sram_clock_pin {net} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      return $pin
    }
    if {[$pin isInputSignal] && [string match clkbuf_* [$inst getName]]} {
      set found [sram_clock_pin [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set removed 0
foreach buffer $sram_clock_buffer_names {
  set output [[[$block findInst $buffer] findITerm Y] getNet]
  set clock_pin [sram_clock_pin $output]
  if {$clock_pin eq ""} {
    error "$buffer drives no SRAM clock pin"
  }
  set net [$clock_pin getNet]
  while {$net ne $output} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {[llength [$net getITerms]] != 2 || ![string match clkbuf_* [$driver getName]]} {
      error "$buffer: the way to [[$clock_pin getInst] getName] is not a chain of tree buffers"
    }
    set above [[$driver findITerm A] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $clock_pin connect $above
    set net $above
    incr removed
  }
}
puts "sram clock buffers removed below the SRAM buffers: $removed"

estimate_parasitics -placement

# tap points: the pins of the tree buffers, with their arrivals
set taps {}
foreach net [trunk_nets [[$block findBTerm clk] getNet]] {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    lappend taps [list $net {*}[pin_xy $pin] [pin_middle $name slow] [pin_middle $name fast]]
  }
}

set report [open $reports/4_cts_sram_clock.rpt w]
puts $report [format "%-44s %7s %7s %7s %6s %6s %6s %6s %s" sram hold_ff setup_ss read_ss need_ff want_ss ahead_ss ahead_ff tap]
set moved 0
foreach buffer $sram_clock_buffer_names {
  set inst [$block findInst $buffer]
  set input [$inst findITerm A]
  set sram [[sram_clock_pin [[$inst findITerm Y] getNet]] getInst]
  set cell [get_cells [$sram getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
  set hold_ff [get_property [lindex [find_timing_paths -to $inputs -path_delay min -scene fast] 0] slack]
  set setup_ss [get_property [lindex [find_timing_paths -to $inputs -path_delay max -scene slow] 0] slack]
  set read_ss [get_property [lindex [find_timing_paths -from $cell -path_delay max -scene slow] 0] slack]

  # the tap nearest to the advance wanted, within the inputs' setup reserve
  # The hold that the inputs lack at FF counts at SS in the ratio of the two corners' arrivals. Where
  # the read paths have less setup slack than the inputs, the clock moves by half the difference.
  lassign [pin_xy $input] x y
  set here_ss [pin_middle "$buffer/A" slow]
  set here_ff [pin_middle "$buffer/A" fast]
  set need_ff [expr {$hold_margin + $sram_hold_reserve - $hold_ff}]
  set wanted_ss [expr {max($need_ff * $here_ss / $here_ff, ($setup_ss - $read_ss) / 2.0)}]
  set allowed_ss [expr {$setup_ss - $sram_setup_reserve}]
  set best ""
  set best_ff 0
  set best_ss 0
  set best_error $wanted_ss
  foreach tap $taps {
    lassign $tap net tap_x tap_y tap_ss tap_ff
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $sram_tap_reach || $net eq [$input getNet]} {
      continue
    }
    set ahead_ss [expr {$here_ss - $tap_ss - $sram_tap_wire_delay * $distance}]
    set ahead_ff [expr {$here_ff - $tap_ff - $sram_tap_wire_delay * $distance}]
    set error [expr {abs($ahead_ss - $wanted_ss)}]
    if {$ahead_ss <= 0 || $ahead_ss > $allowed_ss || $error >= $best_error} {
      continue
    }
    set best $net
    set best_ff $ahead_ff
    set best_ss $ahead_ss
    set best_error $error
  }
  set tap_name -
  if {$best ne ""} {
    unset_dont_touch [get_cells $buffer]
    $input disconnect
    $input connect $best
    set_dont_touch [get_cells $buffer]
    estimate_parasitics -placement
    set tap_name [$best getName]
    incr moved
  }
  puts $report [format "%-44s %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %s" [$sram getName] $hold_ff $setup_ss \
    $read_ss $need_ff $wanted_ss $best_ss $best_ff $tap_name]
}
close $report
puts "sram clocks moved up the tree: $moved of [llength $sram_clock_buffer_names]"
