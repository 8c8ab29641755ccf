source flow/load.tcl
source flow/report.tcl
open_stage place {ss ff}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires on M5, which has about a third of the resistance that the platform assumes for clocks
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# the builder would give the macros a tree of their own and balance it with delay buffers at the root
# (84 in run r08), so their pins are hung on a branch of the register tree afterwards
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams [$inst getName]
  }
}

# clk and ring_clk trees, gated branches under their clock gates
set clock_buffers [list BUFx4f_ASAP7_75t_$primary_suffix BUFx8_ASAP7_75t_$primary_suffix BUFx12f_ASAP7_75t_$primary_suffix]
set sram_buffer BUFx12f_ASAP7_75t_$primary_suffix
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$primary_suffix -buf_list $clock_buffers -sink_clustering_enable \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM branches, one for each side of the die
# a branch buffer feeds one buffer at each SRAM clock pin, since four SRAM pins on one buffer gave a
# 300 ps slew; the branch is tapped from the buffer of the clk tree whose arrival, plus the branch's
# own delay as measured, lets the SRAMs clock a little before the flops around them
set sram_lead 60.0
set sram_reach [expr {60 * $dbu}]
set die_middle [expr {[[$block getDieArea] xCenter]}]
set sides {west {} east {}}
foreach name $srams {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  dict lappend sides [expr {$x < $die_middle ? "west" : "east"}] [list $x $y $name]
}
set tree_outputs {}
foreach pin [get_pins -of_objects [get_cells -quiet clkbuf_*] -filter "direction==output"] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} continue
  lassign [sta::pin_location $pin] x y
  lappend tree_outputs [list [expr {round($x * $dbu * 1e6)}] [expr {round($y * $dbu * 1e6)}] $pin]
}
set flop_clocks {}
foreach pin [all_registers -clock clk -clock_pins] {
  lassign [sta::pin_location $pin] x y
  lappend flop_clocks [list [expr {round($x * $dbu * 1e6)}] [expr {round($y * $dbu * 1e6)}] $pin]
}
set buffer_master [[ord::get_db] findMaster $sram_buffer]

set branches {}
dict for {side pins} $sides {
  if {[llength $pins] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach entry $pins {
    incr sum_x [lindex $entry 0]
    incr sum_y [lindex $entry 1]
  }
  set center_x [expr {$sum_x / [llength $pins]}]
  set center_y [expr {$sum_y / [llength $pins]}]

  # flops around the SRAMs set the target
  set arrivals {}
  set reach $sram_reach
  while {[llength $arrivals] < 50} {
    set arrivals {}
    foreach entry $flop_clocks {
      lassign $entry x y pin
      if {abs($x - $center_x) + abs($y - $center_y) < $reach} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set reach [expr {2 * $reach}]
  }
  set flop_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # branch and leaf buffers
  set branch [odb::dbInst_create $block $buffer_master sram_clock_$side]
  set branch_net [odb::dbNet_create $block sram_clock_$side]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  $branch setLocation $center_x $center_y
  $branch setPlacementStatus PLACED
  set index 0
  foreach entry $pins {
    lassign $entry x y name
    set iterm [[$block findInst $name] findITerm clk]
    set leaf [odb::dbInst_create $block $buffer_master sram_clock_${side}_$index]
    set leaf_net [odb::dbNet_create $block sram_clock_${side}_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $branch_net
    [$leaf findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    set box [[$iterm getInst] getBBox]
    set outward [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -4 : 3}]
    $leaf setLocation [expr {$x + $outward * $dbu}] $y
    $leaf setPlacementStatus PLACED
    incr index
  }

  # provisional tap, the nearest buffer of the tree
  set best ""
  set best_distance 1e30
  foreach entry $tree_outputs {
    lassign $entry x y pin
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance < $best_distance} {
      set best $pin
      set best_distance $distance
    }
  }
  [$branch findITerm A] connect [$block findNet [get_full_name [get_nets -of_objects $best]]]
  dict set branches $side [list $pins $flop_arrival]
}

# port budgets count from the mean arrival once the tree exists
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# far clock sinks
# the builder left a few leaves whose flops lie over 100 um from their buffer (TT clock slew 88 ps, limit
# 60, in r14), so on a leaf whose SS slew passes 60 ps the flops over 60 um away get a buffer of their own.
# The cause was the clock-gate split, which cut groups by count and left four u_input flops on a gate
# 150 um away (r27); the split now cuts groups at gaps and at 60 um across, and this guard inserted no
# buffer in the trial on r27's placement. It stays, and the log and reports/cts_far_sinks.txt give its count.
set clock_far [expr {60 * $dbu}]
set clock_slew_limit 60.0
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue
  set worst 0.0
  foreach iterm $sinks {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= $clock_slew_limit} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set register [string match SDF* [[[$iterm getInst] getMaster] getName]]
    if {$register && abs($x - $driver_x) + abs($y - $driver_y) > $clock_far} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far] || [llength $far] == [llength $sinks]} continue
  set location [list [expr {$sum_x / double([llength $far]) / $dbu}] [expr {$sum_y / double([llength $far]) / $dbu}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$primary_suffix -net [$net getName] -load_pins $far \
    -location $location -buffer_name clock_far_[$net getId] -net_name clock_far_net_[$net getId]
  [$block findNet [get_full_name [get_nets -of_objects [lindex $far 0]]]] setSigType CLOCK
  puts "far clock sinks: [llength $far] of [$net getName], worst slew [format %.1f $worst] ps"
  incr far_buffers
}
puts "far clock sinks: $far_buffers buffers"
set out [open $build_dir/reports/cts_far_sinks.txt w]
puts $out "far clock sinks: $far_buffers buffers after the tree"
close $out

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# tap choice on the legal placement, measured three times: the branch delay, then the arrival
set tree_outputs {}
foreach pin [get_pins -of_objects [get_cells -quiet clkbuf_*] -filter "direction==output"] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} continue
  lassign [sta::pin_location $pin] x y
  lappend tree_outputs [list [expr {round($x * $dbu * 1e6)}] [expr {round($y * $dbu * 1e6)}] $pin]
}
# the tree's upper levels stand near the middle of the die, so taps early enough lie up to 150 um away
set tap_reach [expr {150 * $dbu}]
set sram_summary {}
dict for {side entry} $branches {
  lassign $entry pins flop_arrival
  set branch [$block findInst sram_clock_$side]
  lassign [$branch getLocation] center_x center_y
  set target [expr {$flop_arrival - $sram_lead}]
  set branch_delay 100.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set best ""
    set best_error 1e30
    foreach output $tree_outputs {
      lassign $output x y pin
      if {abs($x - $center_x) + abs($y - $center_y) > $tap_reach} continue
      set error [expr {abs([get_property $pin arrival_max_rise] + $branch_delay - $target)}]
      if {$error < $best_error} {
        set best $pin
        set best_error $error
      }
    }
    if {$best eq ""} {
      error "no clock buffer near the $side SRAMs"
    }
    [$branch findITerm A] disconnect
    set tap $best
    [$branch findITerm A] connect [$block findNet [get_full_name [get_nets -of_objects $tap]]]
    estimate_parasitics -placement
    set sram_arrival 0.0
    foreach pin_entry $pins {
      set name [lindex $pin_entry 2]
      set sram_arrival [expr {max($sram_arrival, [get_property [get_pins $name/clk] arrival_max_rise])}]
    }
    set branch_delay [expr {$sram_arrival - [get_property $tap arrival_max_rise]}]
  }
  lappend sram_summary [format "%s SRAMs: %d, tapped at %s, SRAM clock %.1f ps, flops around them %.1f ps" \
    $side [llength $pins] [get_full_name $tap] $sram_arrival $flop_arrival]
}
foreach line $sram_summary {
  puts $line
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "[$inst getName] clock arrival [format %.1f [get_property [get_pins [$inst getName]/clk] arrival_max_rise]] ps"
  }
}
report_timing_stage cts_tree

# slew and capacitance, test_mode's case lifted as at placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# setup at SS with SLVT allowed, then hold at SS and FF
unset_dont_use [get_lib_cells $dont_use_slvt]
set_dont_use $dont_use
repair_timing -setup -setup_margin 15 -repair_tns 50 -verbose
cap_slvt
set_dont_use $dont_use_slvt
detailed_placement
estimate_parasitics -placement
# the HB delay cells give one cell where a string of BUFx2 would be needed, so they are freed for hold repair
# alone (r11 took 12,147 buffers without them)
set hold_cells [get_lib_cells $hold_delay_cells]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
write_db $build_dir/cts.odb

estimate_parasitics -placement
report_timing_stage cts
cell_census $build_dir/reports/cts_cells.txt
set out [open $build_dir/reports/cts_summary.txt a]
foreach line $sram_summary {
  puts $out $line
}
close $out
sta::redirect_file_append_begin $build_dir/reports/cts_summary.txt
report_clock_skew -corner ss
report_clock_skew -corner ff
report_clock_latency
sta::redirect_file_end
puts [exec cat $build_dir/reports/cts_summary.txt $build_dir/reports/cts_cells.txt]
