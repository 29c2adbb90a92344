set scripts_dir [file dirname [info script]]
foreach name {PLATFORM_DIR DEF SPEF SDC OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "FAIL missing input: $name is not set"
  }
}
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "FAIL missing input: $file"
  }
}
set output $::env(OUTPUT)
file mkdir $output

set corners {slow SS fast FF}
source $scripts_dir/../flow/load.tcl
source $scripts_dir/../flow/settings.tcl
source $scripts_dir/clock_report.tcl
read_def $::env(DEF)
set ::clock_tree_built 1

# A SPEF read without a corner annotates one corner alone, and the other then times without the
# router's parasitics (at FF, 10.8 ps of hold slack on a path that has 12.6 ps), so each corner
# reads it. The parasitics go in ahead of the constraints, as in sign-off's sessions, because the
# input delays count from the register that at_mean_arrival picks when the constraints are read.
foreach scene [dict keys $corners] {
  read_spef -corner $scene $::env(SPEF)
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ ""} $name
}

# an odb pin as the timer names it
# The timer takes a bus bit of a pin or port as written, brackets unescaped.
proc timer_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "FAIL the timer has no pin $name"
  }
  return $pin
}

# Each table ends in this line, so that one cut short is seen.
proc close_table {channel} {
  puts $channel complete
  close $channel
}

# cells of the final layout
set table [open $output/cells.tsv w]
puts $table [join {cell master} \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK" || $type eq "CORE" || [string match CORE_TIE* $type]} {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    puts $table [join [list [plain [$inst getName]] [$master getName]] \t]
  }
}
close_table $table

# hold cells
# The router's repair names each buffer that it inserts for hold hold<N>, at clock tree synthesis and
# at routing alike, and so does the setup repair when it pads a path for hold. The flow's
# added-cells report misses those of the setup repair, because it counts from after that step.
set hold {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set inputs 0
  set outputs 0
  foreach pin [$inst getITerms] {
    incr inputs [$pin isInputSignal]
    incr outputs [$pin isOutputSignal]
  }
  if {![string match BUF* [[$inst getMaster] getName]] || $inputs != 1 || $outputs != 1} {
    error "FAIL hold cell [$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  dict set hold [$inst getName] $inst
}
if {![dict size $hold]} {
  error "FAIL no hold cells (hold<N>) in $::env(DEF)"
}
puts "hold cells: [dict size $hold]"

# pins served by each hold cell, {kind object}: the first pins behind its chain of hold cells
proc served_pins {inst} {
  set served {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      if {[dict exists $::hold [[$pin getInst] getName]]} {
        lappend nets [[[$pin getInst] findITerm Y] getNet]
      } else {
        lappend served [list pin $pin]
      }
    }
    foreach port [$net getBTerms] {
      lappend served [list port $port]
    }
  }
  return $served
}

# endpoints behind each served pin, in the timer's names
set endpoint_objects {}
set cell_endpoints {}
set served_endpoints {}
set changed_pins {}
dict for {name inst} $hold {
  set endpoints {}
  foreach served [served_pins $inst] {
    lassign $served kind pin
    if {$kind eq "port"} {
      set key port:[$pin getName]
      set from [get_ports -quiet [$pin getName]]
      if {[llength $from] != 1} {
        error "FAIL the timer has no port [$pin getName]"
      }
    } else {
      set key [[$pin getInst] getName]/[[$pin getMTerm] getName]
      set from [timer_pin $pin]
      dict set changed_pins $key $pin
    }
    if {![dict exists $served_endpoints $key]} {
      set found {}
      foreach endpoint [get_fanout -from $from -endpoints_only -flat] {
        lappend found [list [get_full_name $endpoint] $endpoint]
      }
      dict set served_endpoints $key $found
    }
    foreach endpoint [dict get $served_endpoints $key] {
      lassign $endpoint endpoint_name object
      dict set endpoint_objects $endpoint_name $object
      dict set endpoints $endpoint_name 1
    }
  }
  if {![dict size $endpoints]} {
    error "FAIL hold cell $name reaches no timing endpoint"
  }
  dict set cell_endpoints $name [dict keys $endpoints]
}
puts "endpoints served: [dict size $endpoint_objects]"

set table [open $output/hold_cells.tsv w]
puts $table [join {cell master endpoints} \t]
dict for {name endpoints} $cell_endpoints {
  puts $table [join [list $name [[[dict get $hold $name] getMaster] getName] [join $endpoints " "]] \t]
}
close_table $table

# worst hold path to each endpoint: {endpoint {slack start}}
proc worst_paths {objects scene} {
  set found {}
  set paths [find_timing_paths -to $objects -path_delay min -scene $scene \
    -group_path_count [expr {2 * [llength $objects]}] -endpoint_path_count 1]
  foreach path $paths {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} {
      set start_name port:[get_full_name $start]
    } else {
      set start_name [get_full_name [get_cells -of_objects $start]]
    }
    dict set found [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $start_name]
  }
  return $found
}

proc worst_hold {scene} {
  get_property [lindex [find_timing_paths -path_delay min -scene $scene] 0] slack
}

set objects [dict values $endpoint_objects]
set with_hold {}
foreach scene [dict keys $corners] {
  dict set with_hold $scene [worst_paths $objects $scene]
  dict set worst $scene with [worst_hold $scene]
}

# nets on the hold cells, which leave the router's SPEF
set removed_nets {}
dict for {name inst} $hold {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] || [$pin isOutputSignal]} {
      dict set removed_nets [plain [[$pin getNet] getName]] 1
    }
  }
}

# design without hold cells
# remove_buffers takes names. An empty or unmatched list would strip every buffer, clock tree and
# port buffers included, so the count is held to the list before and after.
set names [dict keys $hold]
if {[llength [get_cells $names]] != [llength $names]} {
  error "FAIL the timer finds [llength [get_cells $names]] of [llength $names] hold cells"
}
set instances [llength [$block getInsts]]
remove_buffers {*}$names
set gone [expr {$instances - [llength [$block getInsts]]}]
if {$gone != [llength $names]} {
  error "FAIL removing [llength $names] hold cells took away $gone instances"
}
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    error "FAIL hold cell $name is still in place"
  }
}

# Nets that met the served pins are estimated from placement, and every other net keeps the
# router's parasitics, since the router's SPEF has no wires for the joined nets.
set changed_nets {}
dict for {key pin} $changed_pins {
  dict set changed_nets [plain [[$pin getNet] getName]] 1
}
foreach key [dict keys $served_endpoints port:*] {
  dict set changed_nets [plain [[[$block findBTerm [string range $key 5 end]] getNet] getName]] 1
}
set list [open $output/changed_nets.txt w]
puts $list [join [dict keys $changed_nets] \n]
close $list
set list [open $output/removed_nets.txt w]
puts $list [join [dict keys $removed_nets] \n]
close $list

estimate_parasitics -placement -spef_file $output/placement.spef
set placement_spef [lindex [lsort [glob -nocomplain $output/placement*.spef]] 0]
if {$placement_spef eq ""} {
  error "FAIL the placement estimate wrote no SPEF"
}
set merged [exec python3 $scripts_dir/hold_cells.py spef --routed $::env(SPEF) --estimated $placement_spef \
  --changed $output/changed_nets.txt --removed $output/removed_nets.txt --output $output/before.spef 2>@ stderr]
puts $merged
if {![regexp {: (\d+) nets from the router, (\d+) from placement} $merged -> routed_nets estimated_nets]} {
  error "FAIL unparsed line from the SPEF merge: $merged"
}
file delete {*}[glob $output/placement*.spef]
foreach scene [dict keys $corners] {
  read_spef -corner $scene $output/before.spef
}

set without_hold {}
foreach scene [dict keys $corners] {
  dict set without_hold $scene [worst_paths $objects $scene]
  dict set worst $scene without [worst_hold $scene]
}

# SRAM clock arrival against the registers that feed it, and setup slack into and out of the SRAM
# without hold cells
set arrivals {}
proc arrival {name scene} {
  if {![dict exists $::arrivals $scene $name]} {
    lassign [pin_latency $name $scene] early late
    dict set ::arrivals $scene $name [expr {($early + $late) / 2}]
  }
  dict get $::arrivals $scene $name
}

set table [open $output/srams.tsv w]
puts $table [join {sram master corner arrival feeding_mean feeding setup_in setup_out} \t]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *] {
  set name [get_full_name $cell]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set feeding {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_clock]} {
      lappend feeding [get_full_name $pin]
    }
  }
  if {![llength $feeding]} {
    error "FAIL SRAM $name: no register feeds it"
  }
  foreach scene [dict keys $corners] {
    set own [arrival $name/clk $scene]
    set mean [mean [lmap pin $feeding {arrival $pin $scene}]]
    set setup_in [get_property [lindex [find_timing_paths -to $inputs -path_delay max -scene $scene] 0] slack]
    set setup_out [get_property [lindex [find_timing_paths -from $cell -path_delay max -scene $scene] 0] slack]
    puts $table [join [list $name [get_property $cell ref_name] $scene [format %.2f $own] [format %.2f $mean] [llength $feeding] \
      [format %.2f $setup_in] [format %.2f $setup_out]] \t]
  }
}
close_table $table

# worst path before repair of each kind of endpoint, at each corner
set paths_report [open $output/hold_paths.rpt w]
foreach scene [dict keys $corners] {
  set worst_of {}
  dict for {name entry} [dict get $without_hold $scene] {
    lassign $entry slack start
    set object [dict get $endpoint_objects $name]
    if {[string match port:* $start]} {
      set group "input port"
    } elseif {[$object is_top_level_port]} {
      set group "output port"
    } else {
      set cell [get_cells -of_objects $object]
      set group "[regsub {_ASAP7.*} [get_property $cell ref_name] {}] [regsub {\[.*} [get_property $object lib_pin_name] {}]"
    }
    if {![dict exists $worst_of $group] || $slack < [lindex [dict get $worst_of $group] 0]} {
      dict set worst_of $group [list $slack $object]
    }
  }
  dict for {group entry} $worst_of {
    puts $paths_report "corner $scene, worst endpoint before repair: $group"
    with_output_to_variable text [list report_checks -path_delay min -scene $scene -to [lindex $entry 1] -digits 1]
    puts $paths_report $text
  }
}
close $paths_report

# scan link: the launching flop drives the scan input through buffers alone
proc scan_driver {object} {
  set pin [sta::sta_to_db_pin $object]
  set net [$pin getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  expr {$driver eq "" ? "" : [plain [$driver getName]]}
}

# whether two registers hang on the same clock net, a leaf of the tree
proc same_leaf {first second} {
  set nets {}
  foreach name [list $first $second] {
    set inst [sta::sta_to_db_inst [get_cells [string map {[ \\[ ] \\]} $name]]]
    lappend nets [[$inst findITerm CLK] getNet]
  }
  expr {[lindex $nets 0] eq [lindex $nets 1] ? "same" : "other"}
}

set table [open $output/endpoints.tsv w]
puts $table [join {endpoint kind corner slack_with start_with slack_without start_without scan_driver clock_leaf} \t]
dict for {name object} $endpoint_objects {
  if {[$object is_top_level_port]} {
    set kind output_port
  } else {
    set cell [get_cells -of_objects $object]
    set master [get_property $cell ref_name]
    set pin [get_property $object lib_pin_name]
    if {[string match fakeram* $master]} {
      set kind sram
    } elseif {[string match SDF* $master] && $pin eq "SI"} {
      set kind scan_input
    } else {
      set kind [regsub {_ASAP7.*} $master {}]/$pin
    }
  }
  set driver -
  set leaf -
  if {$kind eq "scan_input"} {
    set driver [scan_driver $object]
    set launch [expr {[dict exists $without_hold fast $name] ? [lindex [dict get $without_hold fast $name] 1] : ""}]
    if {$driver ne "" && $driver eq [plain $launch]} {
      set leaf [same_leaf $launch [get_full_name [get_cells -of_objects $object]]]
    }
  }
  foreach scene [dict keys $corners] {
    set row [list $name $kind $scene]
    foreach timing [list $with_hold $without_hold] {
      if {[dict exists $timing $scene $name]} {
        lassign [dict get $timing $scene $name] slack start
        lappend row [format %.2f $slack] $start
      } else {
        lappend row unconstrained -
      }
    }
    puts $table [join [concat $row [list $driver $leaf]] \t]
  }
}
close_table $table

set table [open $output/summary.tsv w]
puts $table [join {item first second} \t]
foreach scene [dict keys $corners] {
  puts $table [join [list worst_$scene [format %.2f [dict get $worst $scene with]] [format %.2f [dict get $worst $scene without]]] \t]
}
puts $table [join [list nets $routed_nets $estimated_nets] \t]
puts $table [join [list margin $hold_margin -] \t]
close_table $table
puts "hold cells: timing written to $output"
