source flow/load.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_libraries ss
read_verilog $build_dir/synth.v
link_design $design
read_constraints

source flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set utilization 0.54
set aspect 2.0
set core_margin 3.24
set tap_distance 25

# areas from the netlist, scan flops included
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap [$db findMaster $tap_cell]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set site_width [expr {[[$tap getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$tap getSite] getHeight] / double($dbu)}]

# outline fixed at RTL freeze (dd6e339): die 280.26 x 140.13 um, core inset by 3.24 um on every side.
# It was derived once from the frozen netlist: core for 54% of cells, taps and macros, die 2:1 with the
# core inset by the margin. The derivation still runs and is reported beside the fixed outline, so that
# a netlist that no longer fits the plan shows in the report; the die itself no longer follows synthesis.
set fixed_die_width 280.26
set fixed_die_height 140.13
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_required [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
  set margin $core_margin
  set core_height [expr {(-$margin + sqrt($margin * $margin + 2.0 * $core_required)) / 2.0}]
  set rows [expr {int(round($core_height / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set derived_height [expr {$core_height + 2.0 * $margin}]
  set derived_width [expr {$aspect * $derived_height}]
  set core_width [expr {$derived_width - 2.0 * $margin}]
  set taps [expr {$rows * ($core_width / (2.0 * $tap_distance) + 4)}]
}
set die_width $fixed_die_width
set die_height $fixed_die_height
set margin $core_margin
set rows [expr {int(round(($die_height - 2.0 * $margin) / $row_height))}]
if {abs($rows * $row_height + 2.0 * $margin - $die_height) > 1e-6} {
  error "fixed die height $die_height is not a whole number of rows plus the margins"
}
set core_lx $margin
set core_ly $margin
set core_ux [expr {$die_width - $margin}]
set core_uy [expr {$die_height - $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macro roles from their instance names
proc macro_role {name} {
  if {![regexp {(hist|corr|map)} $name -> kind]} {
    error "$name: no hist, corr or map in the instance name"
  }
  set digits [regexp -all -inline {\d+} [string map [list $kind {}] $name]]
  if {[llength $digits] != 1 || [lindex $digits 0] ni {0 1}} {
    error "$name: no single branch number"
  }
  return $kind[lindex $digits 0]
}

set roles {}
foreach inst $macros {
  set role [macro_role [$inst getName]]
  if {[dict exists $roles $role]} {
    error "two macros for $role"
  }
  dict set roles $role $inst
}
if {[lsort [dict keys $roles]] ne {corr0 corr1 hist0 hist1 map0 map1}} {
  error "macros found: [dict keys $roles]"
}

# keep-outs sized from the pins on a macro face: each pin may need a turn onto M3 or M5 there, at half use
set macro_master_object [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master_object getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_object getHeight] / double($dbu)}]
set face_pins 0
foreach mterm [$macro_master_object getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr face_pins
  }
}
set m3_pitch 0.036
set m5_pitch 0.048
set pin_keepout [expr {ceil(2.0 * $face_pins / (1.0 / $m3_pitch + 1.0 / $m5_pitch) / $site_width) * $site_width}]
set side_keepout [expr {8 * $row_height}]

# filters sit between the hist and corr pin columns, within 15 um of each
set filter_channel 30.0

set hist_x $core_lx
set corr_x [expr {$core_lx + $macro_width + $filter_channel}]
set map_x [expr {$core_ux - $macro_width}]
# macro pins land on M4 tracks only at some heights: mirrored masters need y = 0.024 modulo 0.048, the
# others y = 0 modulo 0.048, so the margin is 3.24 um and the north macros sit up to one track below the edge
set m4_pitch 0.048
set north_y [expr {floor(($core_uy - $macro_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set south_y $core_ly

# pins of hist face east, of corr and map west; south copies mirror about the middle
set plan [dict create \
  hist0 [list $hist_x $north_y MY] \
  hist1 [list $hist_x $south_y R180] \
  corr0 [list $corr_x $north_y R0] \
  corr1 [list $corr_x $south_y MX] \
  map0  [list $map_x $north_y R0] \
  map1  [list $map_x $south_y MX]]

dict for {role place} $plan {
  lassign $place x y orient
  set inst [dict get $roles $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

# soft keep-outs on each pin face, full macro height plus the side keep-out
proc keepout {x1 y1 x2 y2} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

dict for {role inst} $roles {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set ly [expr {max($core_ly, [$box yMin] / double($dbu) - $side_keepout)}]
  set uy [expr {min($core_uy, [$box yMax] / double($dbu) + $side_keepout)}]
  if {[string match hist* $role]} {
    keepout $ux $ly [expr {$ux + $pin_keepout}] $uy
  } else {
    keepout [expr {$lx - $pin_keepout}] $ly $lx $uy
  }
}

# pins
set band_low [expr {$south_y + $macro_height + $side_keepout}]
set band_high [expr {$north_y - $side_keepout}]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set west_pins [concat [lrange [bits basis_data 64] 0 31] [bits rx_data 32] rx_valid rx_tag basis_valid basis_tag \
  [lrange [bits basis_data 64] 32 63]]
set_io_pin_constraint -pin_names $west_pins -region left:$band_low-$band_high -group -order

set east_pins [concat [bits cancel_data 32] cancel_valid cancel_tag]
set_io_pin_constraint -pin_names $east_pins -region right:$band_low-$band_high -group -order

set north_low [expr {0.55 * $die_width}]
set north_high [expr {0.70 * $die_width}]
set north_pins [concat [bits ring_in_data 8] ring_in_strobe ring_clk ring_rst_n ring_out_strobe [bits ring_out_data 8]]
set_io_pin_constraint -pin_names $north_pins -region top:$north_low-$north_high -group -order

# core clock on the M5 track nearest the middle of the south edge
set m5_offset 0.012
set clock_x [expr {$m5_offset + round(($die_width / 2.0 - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.192} -force_to_die_boundary

set south_low [expr {$die_width / 2.0 - 10.0}]
set south_high [expr {$die_width / 2.0 + 10.0}]
set south_pins [concat rst_n scan_en test_mode [bits scan_in 8] [bits scan_out 8]]
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_low-$south_high -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $side_keepout -halo_width_y $side_keepout

source flow/report.tcl
set out [open $build_dir/reports/floorplan.txt w]
puts $out "cell area (scan flops in)  [format %.1f $cell_area] um2"
puts $out "macro area                 [format %.1f $macro_area] um2"
puts $out "tap area, estimated        [format %.1f [expr {$taps * $tap_area}]] um2"
puts $out "derivation at RTL freeze: core = (cells + macros + taps) / $utilization = [format %.1f $core_required] um2"
puts $out "  core height h from (2h + 2m) h = core, m = $margin um margin"
puts $out "  die from this netlist at $utilization: [format %.3f $derived_width] x [format %.3f $derived_height] um"
puts $out "die    0 0 [format %.3f $die_width] [format %.3f $die_height] (fixed at RTL freeze)"
puts $out "core   [format %.3f $core_lx] [format %.3f $core_ly] [format %.3f $core_ux] [format %.3f $core_uy]"
puts $out "rows   $rows"
puts $out "pin keep-out [format %.3f $pin_keepout] um for $face_pins pins, side keep-out [format %.3f $side_keepout] um"
puts $out "utilization on the fixed outline [format %.2f [utilization_percent]] %"
dict for {role inst} $roles {
  set box [$inst getBBox]
  puts $out "$role [$inst getName] [$inst getOrient] [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
}
close $out
puts [exec cat $build_dir/reports/floorplan.txt]

write_db $build_dir/floorplan.odb
