suppress_message STA 1212
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {what items} {
  puts "FAIL $what: [llength $items]"
  foreach item [lrange $items 0 19] {
    puts "  $item"
  }
  incr ::failures
}

# views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram_256x64.lef} {
  read_lef $platform_dir/lef/$lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

set design $::env(CHECK_DESIGN)
if {[string match *.def $design]} {
  read_def $design
} else {
  read_verilog $design
  link_design dwb
}

# a damaged copy from tests/cases, which must fail
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# Every name that the SDC looks up must match something. Each pattern is looked up on its own, so a
# list with one stale name fails too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [format {
    set found [::checked_%1$s {*}$args]
    if {"-of_objects" ni $args} {
      foreach pattern [lindex $args end] {
        if {[llength [::checked_%1$s -quiet {*}[lrange $args 0 end-1] [list $pattern]]] == 0} {
          lappend ::unmatched "%1$s $pattern"
        }
      }
    }
    return $found
  } $command]
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
if {[llength $unmatched]} {
  fail "constraints that match nothing" [lsort -unique $unmatched]
}

# unconstrained endpoints, missing delays, unclocked registers, loops
if {$::env(CHECK_TIMING)} {
  if {![check_setup -verbose]} {
    fail "timing setup" {"see check_setup above"}
  }
}

if {[string match *.def $design]} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]

  # macros
  set macros {}
  set illegal {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend illegal "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend illegal "$name stands [$inst getOrient], not upright"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend illegal "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [lsearch $macros $first]+1 end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend illegal "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend illegal "no macro is placed"
  }
  if {[llength $illegal]} {
    fail "illegal macros" $illegal
  }

  # supplies
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
      lappend open "supply net [$net getName] has no pin"
    }
  }
  if {[llength $open]} {
    fail "unconnected supplies" $open
  }
  puts "[llength $macros] macros, [llength [$block getInsts]] instances"
}

if {$failures} {
  puts "check_placed: $failures checks failed on $design"
  exit 1
}
puts "check_placed: passed on $design"
