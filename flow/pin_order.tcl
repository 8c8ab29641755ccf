source flow/load.tcl
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# pins by edge, west and east from south to north, north and south from west to east
set edges {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set distances [list \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set position [expr {$edge in {west east} ? $y : $x}]
    dict lappend edges $edge [list $position [$bterm getName] $layer $x $y]
  }
}

set out [open $build_dir/views/${design}_pins.txt w]
puts $out [format "%-6s %-22s %-5s %10s %10s" edge pin layer x_um y_um]
dict for {edge pins} $edges {
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin position name layer x y
    puts $out [format "%-6s %-22s %-5s %10.3f %10.3f" $edge $name $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $out
