set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# walk equal-count columns from west to east, turning at each column end
proc snake {cells columns from_north} {
  set cells [lsort -real -index 0 $cells]
  set count [llength $cells]
  set order {}
  set downward $from_north
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {int(round($column * $count / double($columns)))}]
    set last [expr {int(round(($column + 1) * $count / double($columns))) - 1}]
    set cells_in_column [lsort -real -index 1 [lrange $cells $first $last]]
    if {$downward} {
      set cells_in_column [lreverse $cells_in_column]
    }
    foreach cell $cells_in_column {
      lappend order [lindex $cell 2]
    }
    set downward [expr {!$downward}]
  }
  return $order
}

# scan flops and their clock domains
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    error "scan stitch: [$inst getName] is a $master, not a scan flop"
  }
}

set domain {}
foreach clock {ring_clk clk} {
  foreach cell [all_registers -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "scan stitch: register [$inst getName] on $clock is not a scan flop"
    }
    if {[dict exists $domain $inst]} {
      error "scan stitch: [$inst getName] is clocked by both clocks"
    }
    dict set domain $inst $clock
  }
}
if {[dict size $domain] != [llength $scan_flops]} {
  error "scan stitch: [llength $scan_flops] scan flops, [dict size $domain] found on ring_clk and clk"
}

set ring_cells {}
set core_cells {}
foreach inst $scan_flops {
  lassign [center $inst] x y
  if {[dict get $domain $inst] eq "ring_clk"} {
    lappend ring_cells [list $x $y $inst]
  } else {
    lappend core_cells [list $x $y $inst]
  }
}
if {[llength $ring_cells] == 0} {
  error "scan stitch: no flop on ring_clk"
}

# chain lengths
set total [llength $scan_flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set ring_chain [expr {$chain_count - 1}]
for {set i 0} {$i < $chain_count} {incr i} {
  set quota($i) [expr {$base + ($i < $extra)}]
}
set quota($ring_chain) [expr {$quota($ring_chain) - [llength $ring_cells]}]
if {$quota($ring_chain) < 0} {
  error "scan stitch: [llength $ring_cells] ring flops do not fit in one chain of $base"
}

# columns about sqrt(3 / flop density) wide, which keeps the mean hop shortest for evenly spread flops
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / $dbu / $dbu}]
set column_width [expr {sqrt(3.0 * $core_area / $total)}]

# chain 7 takes the strip below the ring flops, and the others go from west to east
set core_cells [lsort -real -index 0 $core_cells]
set ring_x 0.0
foreach cell $ring_cells {
  set ring_x [expr {$ring_x + [lindex $cell 0] / [llength $ring_cells]}]
}
set west_of_ring 0
foreach cell $core_cells {
  if {[lindex $cell 0] < $ring_x} {
    incr west_of_ring
  }
}
set ring_strip [expr {min($ring_chain, $west_of_ring * $chain_count / [llength $core_cells])}]

set first 0
set chain 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set i [expr {$strip == $ring_strip ? $ring_chain : $chain}]
  set strip_cells [lrange $core_cells $first [expr {$first + $quota($i) - 1}]]
  incr first $quota($i)
  set width [expr {[lindex $strip_cells end 0] - [lindex $strip_cells 0 0]}]
  set columns [expr {max(1, int(round($width / $column_width)))}]

  # chains 0 to 6 start and end at the south edge beside the scan ports, so they take an even column
  # count; chain 7 comes down from the ring flops at the north edge, so it takes an odd one
  if {$i == $ring_chain} {
    set columns [expr {$columns | 1}]
    set ring_cells [lsort -real -index 0 $ring_cells]
    set ring_width [expr {[lindex $ring_cells end 0] - [lindex $ring_cells 0 0]}]
    set ring_columns [expr {max(1, int(round($ring_width / $column_width)))}]
    set order($i) [concat [snake $ring_cells $ring_columns 0] [snake $strip_cells $columns 1]]
  } else {
    set columns [expr {$columns + $columns % 2}]
    set order($i) [snake $strip_cells $columns 0]
    incr chain
  }
}

# each synchronizer's second stage follows its first, so no chain ends on a first stage and the
# first stage drives nothing beyond its own second stage
set first_stages {}
foreach cell [get_cells -hierarchical *.stage1_reg] {
  lappend first_stages [sta::sta_to_db_inst $cell]
}
if {[llength $first_stages] == 0} {
  error "scan stitch: no synchronizer first stage found"
}
foreach stage1 $first_stages {
  set stage2 [$block findInst [string map {stage1_reg stage2_reg} [$stage1 getName]]]
  if {$stage2 eq "NULL" || ![dict exists $domain $stage2] || [dict get $domain $stage2] ne [dict get $domain $stage1]} {
    error "scan stitch: [$stage1 getName] has no second stage behind it"
  }
  for {set i 0} {$i < $chain_count} {incr i} {
    set position [lsearch -exact $order($i) $stage2]
    if {$position >= 0} {
      set order($i) [lreplace $order($i) $position $position]
    }
  }
  for {set i 0} {$i < $chain_count} {incr i} {
    set position [lsearch -exact $order($i) $stage1]
    if {$position >= 0} {
      set order($i) [linsert $order($i) [expr {$position + 1}] $stage2]
    }
  }
}

# scan_out drivers
# synthesis maps the RTL's tie-low on scan_out to a buffer from the tie cell on each port. The buffer
# stays as the port driver and only its input moves to the chain.
set tie_cells {}
for {set i 0} {$i < $chain_count} {incr i} {
  set port_net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan stitch: scan_out\[$i\] has no buffer driving it"
  }
  set tie_net [[$driver findITerm A] getNet]
  set tie ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    error "scan stitch: the buffer on scan_out\[$i\] is not fed by a tie-low cell"
  }
  set out_buffer($i) $driver
  dict set tie_cells $tie $tie_net
}

# stitch
set latch_master [$db findMaster DLLx1_ASAP7_75t_$primary_suffix]
set ring_clock [[$block findBTerm ring_clk] getNet]
set stitched {}
set wire_length 0.0
for {set i 0} {$i < $chain_count} {incr i} {
  set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
  set previous_inst ""
  foreach inst $order($i) {
    if {[dict exists $stitched $inst]} {
      error "scan stitch: [$inst getName] in two chains"
    }
    dict set stitched $inst $i

    # lockup latch between the ring flops and the core flops
    # a DLL is transparent while ring_clk is low, so the bit launched by the last ring flop at a rising
    # edge waits half a cycle and is taken by the first core flop only at the next clk edge
    if {$i == $ring_chain && $previous_inst ne "" && [dict get $domain $previous_inst] eq "ring_clk"
        && [dict get $domain $inst] eq "clk"} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
      set latch_net [odb::dbNet_create $block scan_lockup]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $ring_clock
      [$latch findITerm Q] connect $latch_net
      lassign [center $previous_inst] x1 y1
      lassign [center $inst] x2 y2
      $latch setLocation [expr {round(($x1 + $x2) / 2.0 * $dbu)}] [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
      $latch setPlacementStatus PLACED
      set previous $latch_net
    }

    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${i}_[dict size $stitched]]
      $qn connect $net
    }
    set previous [$qn getNet]
    if {$previous_inst ne ""} {
      lassign [center $previous_inst] x1 y1
      lassign [center $inst] x2 y2
      set wire_length [expr {$wire_length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set previous_inst $inst
  }
  [$out_buffer($i) findITerm A] disconnect
  [$out_buffer($i) findITerm A] connect $previous
}

# tie cell without loads
dict for {tie net} $tie_cells {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# checks
if {[dict size $stitched] != $total} {
  error "scan stitch: [dict size $stitched] of $total scan flops stitched"
}
if {[$block findInst scan_lockup_latch] eq "NULL"} {
  error "scan stitch: no lockup latch in chain $ring_chain"
}
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || $net eq [[$inst findITerm QN] getNet]} {
    error "scan stitch: [$inst getName] has its SI unconnected"
  }
}
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  if {[lindex $order($i) end] in $first_stages} {
    error "scan stitch: chain $i ends on synchronizer stage [[lindex $order($i) end] getName]"
  }
  set seen_core 0
  foreach inst $order($i) {
    if {[dict get $domain $inst] eq "clk"} {
      set seen_core 1
    } elseif {$i != $ring_chain || $seen_core} {
      error "scan stitch: ring flop [$inst getName] follows a core flop in chain $i"
    }
  }
  lappend lengths [llength $order($i)]
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > [llength $first_stages] + 1} {
  error "scan stitch: chain lengths $lengths"
}

# chain description
file mkdir $build_dir/reports
set out [open $build_dir/reports/scan_chains.txt w]
for {set i 0} {$i < $chain_count} {incr i} {
  puts $out "chain $i length [llength $order($i)] inversions [llength $order($i)]"
  set previous_domain ""
  foreach inst $order($i) {
    if {$previous_domain eq "ring_clk" && [dict get $domain $inst] eq "clk"} {
      puts $out "  scan_lockup_latch [$latch_master getName]"
    }
    puts $out "  [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
    set previous_domain [dict get $domain $inst]
  }
}
close $out

puts "scan chains: lengths $lengths, [llength $ring_cells] ring flops ahead of scan_lockup_latch in chain $ring_chain"
puts "scan chains: [format %.1f [expr {$wire_length / 1000.0}]] mm between flop centers"
