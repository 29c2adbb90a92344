set out_dir $::env(SYNTH_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
file mkdir $out_dir

set_thread_count 8

# slow corner libraries
# LVT comes first, so it sets the units and gives the flops. The macros' typical views come last.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt SS library, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
read_liberty $libraries

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef]

# barred cells
# The thin cells are those that the platform bars in layout. Scan flops and clock gates come only from
# layout and the RTL. DFFHQx4 and DFFLQx4 have no scan twin with a Q output, and the set-reset flop and
# latches have none at all.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# registers
# Every register of the RTL keeps its own flop and value, so that sign-off pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

set include_options {}
foreach dir $::env(SYNTH_INCLUDE) {
  lappend include_options -include $dir
}
read_rtl -top dwb {*}$include_options {*}$argv
link_design dwb
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay as written, also those that reset holds open
set gates [get_cells -hierarchical -filter "defined(liberty_cell) && ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  error "no instantiated clock gate found"
}
set_dont_touch $gates

synthesize -stages $out_dir/stages -removed $out_dir/removed.tsv

write_netlist $out_dir/dwb.synth.v
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_cell_usage > $out_dir/usage.rpt

# cell classes
set classes {macro flop clock_gate tie buffer inverter logic}
foreach class $classes {
  set count($class) 0
}
array set flavor {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match fakeram* $name]} {
    set class macro
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    set class flop
  } elseif {[string match ICG* $name]} {
    set class clock_gate
  } elseif {[string match TIE* $name]} {
    set class tie
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set class buffer
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    set class inverter
  } else {
    set class logic
  }
  incr count($class)
  if {$class ne "macro" && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    incr flavor($tag)
  }
}
set total [llength [get_cells *]]
set cells [expr {$total - $count(macro)}]
set report [open $out_dir/cells.rpt w]
puts $report [format "%-26s %8s" class cells]
foreach class $classes {
  puts $report [format "%-26s %8d" $class $count($class)]
}
puts $report [format "%-26s %8d" "standard cells" $cells]
puts $report [format "%-26s %8d" "without buffers and ties" [expr {$cells - $count(buffer) - $count(tie)}]]
foreach tag {L R SL} {
  puts $report [format "%-26s %7.1f%%" "share ${tag}VT" [expr {$cells ? 100.0 * $flavor($tag) / $cells : 0}]]
}
close $report
