set block [ord::get_db_block]
set db [ord::get_db]

# clock gates split by location
# a gate at the top of a large branch sees its clock 300 ps ahead of the flops that drive its enable
# (run r08), so each gate is cloned until it feeds one group of nearby flops and sits among them
set gate_group 24
# a group wider than this is cut again, so that the gate at its centre is near every load
set gate_span [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set gate_master [$db findMaster ICGx2_ASAP7_75t_$primary_suffix]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# loads {x y iterm} cut into groups of at most $size loads whose box is at most $span across (width plus
# height, database units)
proc split_loads {loads size span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $size && $width + $height <= $span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set count [llength $sorted]
  set first [expr {max(1, $count / 4)}]
  set last [expr {max($first, $count - $count / 4)}]
  # cuts that leave whole groups on one side keep the number of gates near the least, where there are any
  set cuts {}
  for {set cut $first} {$cut <= $last && $cut < $count} {incr cut} {
    if {$cut % $size == 0 || ($count - $cut) % $size == 0} {
      lappend cuts $cut
    }
  }
  if {![llength $cuts]} {
    for {set cut $first} {$cut <= $last && $cut < $count} {incr cut} {
      lappend cuts $cut
    }
  }
  set best [lindex $cuts 0]
  set best_gap -1
  set middle [expr {$count / 2.0}]
  foreach cut $cuts {
    set gap [expr {[lindex $sorted $cut $axis] - [lindex $sorted [expr {$cut - 1}] $axis]}]
    if {$gap > $best_gap || ($gap == $best_gap && abs($cut - $middle) < abs($best - $middle))} {
      set best $cut
      set best_gap $gap
    }
  }
  return [concat [split_loads [lrange $sorted 0 [expr {$best - 1}]] $size $span] \
    [split_loads [lrange $sorted $best end] $size $span]]
}

set clones 0
foreach gate $gates {
  set gate_name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }

  # recursive cuts: a set of more than one group's loads is sorted along the longer side of its box and cut
  # at the widest gap between neighbours within its middle half, so that no group reaches across a gap in
  # the placement. Strips cut by count alone put four west-edge flops of u_input with twenty flops 150 um
  # east of them (run r27), whose leaf then needed a buffer after the tree.
  set chunks [split_loads $loads $gate_group $gate_span]
  set index 0
  foreach chunk $chunks {
    set sum_x 0
    set sum_y 0
    foreach load $chunk {
      lassign $load x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $chunk]}]
    set y [expr {$sum_y / [llength $chunk]}]

    if {$index == 0} {
      $gate swapMaster $gate_master
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $gate_master ${gate_name}_$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      [$clone findITerm GCLK] connect $net
      foreach load $chunk {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates] split into [expr {[llength $gates] + $clones}]"
