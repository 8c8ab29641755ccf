source flow/load.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set tolerance 0.05

proc fail {text} {
  global failures
  lappend failures $text
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
if {abs($die_width / $die_height - 2.0) > 0.005} {
  fail "die [format %.3f $die_width] x [format %.3f $die_height] is not 2:1"
}
# the outline fixed at RTL freeze, to the database unit: die 280.26 x 140.13 um at the origin, core inset 3.24 um
set fixed_outline {0 0 280.26 140.13}
set fixed_core {3.24 3.24 277.02 136.89}
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list $core_lx $core_ly $core_ux $core_uy]
foreach {what box wanted} [list die $die_box $fixed_outline core $core_box $fixed_core] {
  foreach got $box want $wanted {
    if {round($got * $dbu) != round($want * $dbu)} {
      fail "$what [join [lmap v $box {format %.3f $v}] { }] is not the fixed outline's [join $wanted { }]"
      break
    }
  }
}

# utilization: 54% at the floorplan, and room left once placed
set used 0.0
set placed 0
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP" && [$inst isPlaced]} {
    incr placed
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    lappend flops $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set repaired [expr {[info exists ::env(CHECK_REPAIRED)] && $::env(CHECK_REPAIRED)}]
# the fixed outline was derived for 54%; a netlist that strays far from it no longer fits the plan
if {!$repaired && abs($utilization - 54.0) > 2.0} {
  fail "starting utilization [format %.2f $utilization] % on the fixed outline is not within 2 points of 54 %"
}
if {$repaired && ($utilization < 53.5 || $utilization > 70.0)} {
  fail "utilization after repair [format %.2f $utilization] % is outside 53.5 to 70 %"
}

# macros: roles, orientation, edges, grid, overlap
set plan {
  hist0 {MY west north}
  hist1 {R180 west south}
  corr0 {R0 west_third north}
  corr1 {MX west_third south}
  map0 {R0 east north}
  map1 {MX east south}
}
set roles {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {(hist|corr|map)} $name -> kind]} {
    fail "$name: no role in its name"
    continue
  }
  set digits [regexp -all -inline {\d+} [string map [list $kind {}] $name]]
  dict set roles $kind[lindex $digits 0] $inst
}
if {[lsort [dict keys $roles]] ne [lsort [dict keys $plan]]} {
  fail "macros found for [lsort [dict keys $roles]]"
}

set grid [[ord::get_db] getTech]
set manufacturing [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set boxes {}
dict for {role inst} $roles {
  lassign [dict get $plan $role] orient column row
  set name [$inst getName]
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  if {[$inst getOrient] ne $orient} {
    fail "$role $name is [$inst getOrient], planned $orient"
  }
  if {[string match *R90* [$inst getOrient]] || [string match *R270* [$inst getOrient]]} {
    fail "$role $name is turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$role $name is [$inst getPlacementStatus], not fixed"
  }
  foreach {x y} [$inst getLocation] {
    if {$x % $manufacturing || $y % $manufacturing} {
      fail "$role $name is off the manufacturing grid"
    }
  }
  if {$lx < $core_lx - 1e-6 || $ly < $core_ly - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6} {
    fail "$role $name lies outside the core"
  }
  switch $column {
    west { if {abs($lx - $core_lx) > $tolerance} { fail "$role $name is not on the west core edge" } }
    east { if {abs($ux - $core_ux) > $tolerance} { fail "$role $name is not on the east core edge" } }
    west_third { if {$ux > $core_lx + $core_width / 3.0} { fail "$role $name is not in the west third" } }
  }
  switch $row {
    north { if {abs($uy - $core_uy) > $tolerance} { fail "$role $name is not flush with the north core edge" } }
    south { if {abs($ly - $core_ly) > $tolerance} { fail "$role $name is not flush with the south core edge" } }
  }
  foreach other $boxes {
    lassign $other other_name olx oly oux ouy
    if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
      fail "$role $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $lx $ly $ux $uy]
}

# macro pins on M4 tracks
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
dict for {role inst} $roles {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -integer -sorted $m4_tracks $center] < 0} {
      fail "$role [$inst getName] pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}

# keep-outs: a soft blockage on each pin face, as wide as its pin count asks
set face_pins 0
foreach mterm [[[lindex $macros 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr face_pins
  }
}
set site_width 0.054
set pin_keepout [expr {ceil(2.0 * $face_pins / (1.0 / 0.036 + 1.0 / 0.048) / $site_width) * $site_width}]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set keepout_boxes {}
dict for {role inst} $roles {
  set box [$inst getBBox]
  set ly [um [$box yMin]]
  set uy [um [$box yMax]]
  if {[string match hist* $role]} {
    set face [um [$box xMax]]
    set want [list $face $ly [expr {$face + $pin_keepout}] $uy]
  } else {
    set face [um [$box xMin]]
    set want [list [expr {$face - $pin_keepout}] $ly $face $uy]
  }
  set covered 0
  foreach keepout $keepouts {
    lassign $keepout klx kly kux kuy
    lassign $want wlx wly wux wuy
    if {$klx <= $wlx + 1e-3 && $kux >= $wux - 1e-3 && $kly <= $wly + 1e-3 && $kuy >= $wuy - 1e-3} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$role [$inst getName] has no soft keep-out of [format %.3f $pin_keepout] um on its pin face"
  }
  lappend keepout_boxes $want
}
# soft keep-outs leave room for repair buffers, so only their occupancy is held down
set keepout_area 0.0
foreach keepout $keepout_boxes {
  lassign $keepout klx kly kux kuy
  set keepout_area [expr {$keepout_area + ($kux - $klx) * ($kuy - $kly)}]
}
set occupied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach keepout $keepout_boxes {
    lassign $keepout klx kly kux kuy
    if {$x > $klx && $x < $kux && $y > $kly && $y < $kuy} {
      set occupied [expr {$occupied + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
set occupancy [expr {$keepout_area > 0 ? 100.0 * $occupied / $keepout_area : 0.0}]
set occupancy_limit [expr {$repaired ? 10.0 : 2.0}]
if {$occupancy > $occupancy_limit} {
  fail "macro pin keep-outs are [format %.1f $occupancy] % filled with cells"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach other $boxes {
    lassign $other name olx oly oux ouy
    if {[um [$box xMin]] < $oux && $olx < [um [$box xMax]] && [um [$box yMin]] < $ouy && $oly < [um [$box yMax]]} {
      fail "row [$row getName] runs under $name"
    }
  }
}

# pins: side, band and layer
set south_top 0.0
set north_bottom $die_height
foreach other $boxes {
  lassign $other name olx oly oux ouy
  if {$oly - $core_ly < $tolerance} { set south_top [expr {max($south_top, $ouy)}] }
  if {$core_uy - $ouy < $tolerance} { set north_bottom [expr {min($north_bottom, $oly)}] }
}
set sides {
  basis_* west rx_* west cancel_* east
  ring_* north
  clk south rst_n south scan_* south test_mode south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no planned side"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set found ""
  if {[um [$box xMin]] <= 1e-6} { set found west }
  if {[um [$box xMax]] >= $die_width - 1e-6} { set found east }
  if {[um [$box yMin]] <= 1e-6} { set found south }
  if {[um [$box yMax]] >= $die_height - 1e-6} { set found north }
  if {$found ne $side} {
    fail "port $name is on the $found edge, planned $side"
  }
  set layer_name [$layer getName]
  if {$layer_name ni {M2 M3 M4 M5 M6 M7}} {
    fail "port $name is on $layer_name"
  }
  if {$side in {west east} && ($y < $south_top || $y > $north_bottom)} {
    fail "port $name lies outside the band between the north and south macros"
  }
  if {$side eq "north" && ($x < 0.5 * $die_width || $x > 0.8 * $die_width)} {
    fail "port $name is not in the centre east of the north edge"
  }
  if {$name eq "clk" && abs($x - $die_width / 2.0) > 1.0} {
    fail "clk is [format %.3f $x] um along the south edge, not in the middle"
  }
  if {$side eq "south" && abs($x - $die_width / 2.0) > 15.0} {
    fail "port $name is not beside the clock pin"
  }
}

# scan: every flop an SDFH with its enable on scan_en, and the chains that are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set loose 0
foreach inst $flops {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    incr plain
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    incr loose
  }
}
if {[llength $flops] == 0} {
  fail "no flops found"
}
if {$plain > 0} {
  fail "$plain flops are not scan flops"
}
if {$loose > 0} {
  fail "$loose scan flops have SE off scan_en"
}
set chains_wanted [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 0}]
set chains 0
for {set i 0} {$i < 8} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      incr chains
      break
    }
  }
}
if {$chains != $chains_wanted} {
  fail "$chains scan chains start at scan_in, $chains_wanted wanted"
}

# layers: signals on M2 to M7, supply pins and chip grid on M8 and M9
foreach supply {VDD VSS} {
  if {[$block findNet $supply] eq "NULL"} {
    fail "no $supply net"
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND}} {
    set top ""
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M9"} {
          set top M9
        }
      }
    }
    if {$top ne "M9"} {
      fail "supply [$net getName] has no M9 straps"
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pbox [$bpin getBoxes] {
          lappend pin_layers [[$pbox getTechLayer] getName]
        }
      }
    }
    if {[llength $pin_layers] == 0 || [lsort -unique $pin_layers] ne "M9"} {
      fail "supply [$net getName] pins are on [lsort -unique $pin_layers], not M9 alone"
    }
  } elseif {$wire ne "NULL"} {
    fail "signal [$net getName] is routed, and routed layers are not checked here yet"
  }
}
foreach {setting wanted} {signal_layers {M2 M7} supply_layers {M8 M9}} {
  if {![info exists $setting] || [set $setting] ne $wanted} {
    fail "flow setting $setting is not $wanted"
  }
}

puts "check_floorplan: [llength $macros] macros, [llength $flops] flops, utilization [format %.2f $utilization] %, keep-outs [format %.2f $occupancy] % filled, $chains chains"
if {[llength $failures]} {
  foreach text $failures {
    puts "FAIL $text"
  }
  exit 1
}
puts "check_floorplan: pass"
