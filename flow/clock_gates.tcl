set block [ord::get_db_block]
set db [ord::get_db]

# clock gates split by location
# a gate at the top of a large branch sees its clock 300 ps ahead of the flops that drive its enable
# (run r08), so each gate is cloned until it feeds one group of nearby flops and sits among them
set gate_group 24
set gate_master [$db findMaster ICGx2_ASAP7_75t_$primary_suffix]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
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

  # strips across x, then runs along y within each strip
  set groups [expr {int(ceil([llength $loads] / double($gate_group)))}]
  set strip_size [expr {int(ceil([llength $loads] / double(max(1, round(sqrt($groups))))))}]
  set loads [lsort -integer -index 0 $loads]
  set chunks {}
  for {set strip 0} {$strip < [llength $loads]} {incr strip $strip_size} {
    set column [lsort -integer -index 1 [lrange $loads $strip [expr {$strip + $strip_size - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $gate_group} {
      lappend chunks [lrange $column $first [expr {$first + $gate_group - 1}]]
    }
  }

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
