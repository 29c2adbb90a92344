set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
source $flow_dir/settings.tcl

read_verilog $::env(NETLIST)
link_design dwb
read_sdc $::env(SDC)

# outline
set cell_area 13897.0
set keepout_area 32780.0
set core_margin 1.08
set spine 18.06
set channel 10.0
set macro_width 16.72
set macro_height 84.0
set free_area [expr {$cell_area / $utilization}]
set die_height [expr {2 * ($macro_height + $spine)}]
set die_width [expr {($free_area + $keepout_area + 2 * $core_margin * ($die_height - 2 * $core_margin)) / (5 * $die_height / 6 - 2 * $core_margin)}]
set die_width [expr {0.324 * ceil($die_width / 0.324)}]
set notch_x [expr {2 * $die_width / 3}]
set notch_y [expr {$die_height / 2}]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set corner_x [expr {$notch_x - $core_margin}]
set corner_y [expr {$notch_y - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $corner_y $corner_x $corner_y $corner_x $core_top $core_left $core_top]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
puts [format "outline: die %.3f x %.3f um, notch %.3f x %.3f um" $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]

# macro columns
set unit_width [expr {3 * $macro_width + 2 * $channel}]
set bank_width [expr {2 * $macro_width + $channel}]
set bottom_y [expr {0.048 * floor(($corner_y - $macro_height) / 0.048)}]
set top_y [expr {0.048 * floor(($core_top - $macro_height) / 0.048)}]
set buffer_x [expr {$corner_x - 2 * $unit_width - $bank_width}]
set fp_bottom_x [expr {$core_right - 2 * $unit_width}]
set fp_top_x [expr {$corner_x - 2 * $unit_width}]
set west_strip [expr {$buffer_x - $core_left}]
set bank_gap [expr {$fp_bottom_x - $buffer_x - 3 * $bank_width}]
puts [format "west strip %.2f um, gap between buffer and fingerprint banks %.2f um" $west_strip $bank_gap]
if {$west_strip < 2 * $pin_halo || $bank_gap < 2 * $pin_halo} {
  error "the outline is too narrow for the macro rows"
}

set tag_macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
set reference_macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
if {[llength $tag_macros] != 16 || [llength $reference_macros] != 8} {
  error "expected 16 fakeram_256x128 and 8 fakeram_256x64, found [llength $tag_macros] and [llength $reference_macros]"
}

# Bank k is u_<kind>_bank_<k> or the generate block g_<kind>_bank[k]; the role is the SRAM's own instance.
proc macro_named {master kind bank role} {
  set pattern [format {^(u_%s_bank_%d|g_%s_bank\[%d\])[./](.*[./])?%s} $kind $bank $kind $bank $role]
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found [sta::sta_to_db_inst $cell]
    }
  }
  if {[llength $found] != 1} {
    error "$master of $kind bank $bank ($role): found [llength $found]"
  }
  return [lindex $found 0]
}

# The keep-out is kept apart from the instance halo, which odb stores as a box and so cannot be
# wider on the left than on the right.
set keepouts {}
proc place_upright {inst x y pins} {
  set orientation [expr {$pins eq "west" ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left [ord::microns_to_dbu [expr {$pins eq "west" ? $::pin_halo : $::edge_halo}]]
  set right [ord::microns_to_dbu [expr {$pins eq "east" ? $::pin_halo : $::edge_halo}]]
  set edge [ord::microns_to_dbu $::edge_halo]
  lappend ::keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $edge}] [expr {[$box xMax] + $right}] [expr {[$box yMax] + $edge}]]
}

proc place_buffer_bank {bank x y} {
  set low [macro_named fakeram_256x128 buf $bank {u_sram_low?[./]}]
  set high [macro_named fakeram_256x128 buf $bank {u_sram_hi(gh)?[./]}]
  place_upright $low $x $y east
  place_upright $high [expr {$x + $::macro_width + $::channel}] $y west
}

# The upper reference macro has its first pin 0.048 um above its lower edge. Abutted on the lower
# macro's M4 obstruction, a wire on that pin breaks M4 spacing, so the lower macro sits a few M4
# tracks lower.
set stack_gap 0.192
proc place_fingerprint_unit {first x y} {
  set second [expr {$first + 1}]
  set column [expr {$x + $::macro_width + $::channel}]
  place_upright [macro_named fakeram_256x128 fp $first {}] $x $y east
  place_upright [macro_named fakeram_256x64 fp $first {}] $column [expr {$y - $::stack_gap}] west
  place_upright [macro_named fakeram_256x64 fp $second {}] $column [expr {$y + $::macro_height / 2}] east
  place_upright [macro_named fakeram_256x128 fp $second {}] [expr {$column + $::macro_width + $::channel}] $y west
}

place_buffer_bank 0 $buffer_x $bottom_y
place_buffer_bank 1 [expr {$buffer_x + $bank_width}] $bottom_y
place_buffer_bank 2 [expr {$buffer_x + 2 * $bank_width}] $bottom_y
place_buffer_bank 3 $buffer_x $top_y
place_fingerprint_unit 0 $fp_bottom_x $bottom_y
place_fingerprint_unit 2 [expr {$fp_bottom_x + $unit_width}] $bottom_y
place_fingerprint_unit 6 $fp_top_x $top_y
place_fingerprint_unit 4 [expr {$fp_top_x + $unit_width}] $top_y

# rows outside the keep-outs
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set blocked {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend blocked [list $x0 $x1]
    }
  }
  if {$blocked eq ""} {
    continue
  }
  set name [$row getName]
  set origin [$box xMin]
  set y [$box yMin]
  set orientation [$row getOrient]
  set start $origin
  set pieces {}
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend pieces [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend pieces [list $start [$box xMax]]
  }
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set first [expr {$origin + $site_width * int(ceil(double($x0 - $origin) / $site_width))}]
    set sites [expr {int(floor(double($x1 - $first) / $site_width))}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $first $y $orientation HORIZONTAL $sites $site_width
      incr index
    }
  }
}

# taps and end caps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance -halo_width_x 0 -halo_width_y 0
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}

# rows that tapcell left without a tap, as happens beside macros under 14 um, get one at their start
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set tapped 1
      break
    }
  }
  if {!$tapped} {
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] TAP_ROW_[$row getName]]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIXED
    incr untapped
  }
}
puts "taps placed by script in rows that tapcell left without one: $untapped"

set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set row_area [expr {$row_area / 1e6}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $corner_x) * ($core_top - $corner_y)}]
puts "core [format %.0f $core_area] um2, rows [format %.0f $row_area] um2, keep-outs [format %.0f [expr {$core_area - $row_area}]] um2"

# pins from the pin order table
set channel_x [expr {$fp_bottom_x + 2 * $macro_width + $channel}]
set segments [dict create \
  west_south [list west $core_bottom [expr {$bottom_y + $macro_height}]] \
  west_spine [list west [expr {$bottom_y + $macro_height}] $top_y] \
  west_north [list west $top_y $core_top] \
  south_buffer [list south $buffer_x [expr {$buffer_x + 3 * $bank_width}]] \
  notch_spine [list notch_west $notch_y $top_y] \
  notch_channel [list notch_south $channel_x [expr {$channel_x + $channel}]]]
set edges [dict create \
  west [list 0 vertical -1] \
  south [list 0 horizontal -1] \
  notch_west [list $notch_x vertical 1] \
  notch_south [list $notch_y horizontal 1]]

set table [open $flow_dir/pin_order.txt]
set placed {}
foreach line [split [read $table] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set ports [lassign $line edge segment layer]
  if {[lindex [dict get $segments $segment] 0] ne $edge} {
    error "pin order: segment $segment does not lie on the $edge edge"
  }
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        dict lappend placed $segment [list $layer "${bus}\[$bit\]"]
      }
    } else {
      dict lappend placed $segment [list $layer $port]
    }
  }
}
close $table

set pin_width 0.024
set seen {}
dict for {segment pins} $placed {
  lassign [dict get $segments $segment] edge start end
  lassign [dict get $edges $edge] edge_position direction inward
  set step [expr {($end - $start) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    lassign $pin layer port
    if {[dict exists $seen $port] || [$block findBTerm $port] eq "NULL"} {
      error "pin order: $port is repeated or not a port"
    }
    dict set seen $port $segment
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$direction eq "vertical" ? [$grid getGridY] : [$grid getGridX]}]
    set track_origin [ord::dbu_to_microns [lindex $tracks 0]]
    set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    if {2 * $track_pitch > $step} {
      error "pin order: segment $segment is too short for [llength $pins] pins on $layer"
    }
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$track_origin + $track_pitch * round(($along - $track_origin) / $track_pitch)}]
    set pin_depth [expr {$inward > 0 ? $notch_pin_depth : $edge_pin_depth}]
    set across [expr {$edge_position - $inward * $pin_depth / 2}]
    if {$direction eq "vertical"} {
      place_pin -pin_name $port -layer $layer -location [list $across $along] -pin_size [list $pin_depth $pin_width]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $along $across] -pin_size [list $pin_width $pin_depth]
    }
    incr index
  }
}
foreach port [$block getBTerms] {
  if {![dict exists $seen [$port getName]]} {
    error "pin order: port [$port getName] has no place"
  }
}
puts "pins placed: [dict size $seen]"

source $flow_dir/scan_replace.tcl

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
