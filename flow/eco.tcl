source flow/load.tcl
source flow/report.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set ::clock_tree_built 1
open_stage route {ss ff}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# routed parasitics
# the route stage's SPEF is read, because extraction in this session would drop the router's patches
# from the database that is written for the ECO router
read_spef $build_dir/route.spef
report_timing_stage eco_routed

# slew on the routed wires
# a driver within 5% of the slew limit takes the SLVT cell of the same footprint, so its wires stay.
# This comes before the incremental global route, whose callbacks crash on a master swap.
set slew_limit 250.0
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
unset_case_analysis [get_ports test_mode]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_case_analysis 0 [get_ports test_mode]
set_max_transition $slew_limit [current_design]
set slow_pins [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report]
if {[llength $slow_pins] / 2 != [regexp -all -line {\(VIOLATED\)$} $slew_report]} {
  error "slew report not fully read:\n$slew_report"
}
set slow_drivers {}
foreach {line pin} $slow_pins {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
    dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
foreach name [dict keys $slow_drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
  replace_cell $cell [lindex [get_lib_cells */${stem}SL] 0]
  puts "eco: $name $master to ${stem}SL"
}

# cells as routed
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]

# port buffers
# every data input meets a buffer first; the placement flow left four ports on a flop or gate
set clock_port_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_port_names [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $clock_port_names} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]] &&
        ![string match {HB*} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set location [list [expr {([$box xCenter]) / double($dbu)}] [expr {([$box yCenter]) / double($dbu)}]]
  set core [$block getCoreArea]
  set location [list [expr {min(max([lindex $location 0], [$core xMin] / double($dbu) + 2), [$core xMax] / double($dbu) - 2)}] \
    [expr {min(max([lindex $location 1], [$core yMin] / double($dbu) + 2), [$core yMax] / double($dbu) - 2)}]]
  set safe [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location $location \
    -buffer_name port_buffer_$safe -net_name ${safe}_buffered
  puts "eco: buffer at input $name"
}

# far clock sinks
# the tree builder left a few leaves whose sinks lie over 100 um from their buffer (TT clock slew 88 ps,
# limit 60, in r14), so on a leaf whose slew at SS passes 60 ps the flops over 60 um away get a buffer of
# their own at their centre; buffers and gates of the trunk are left as built
set clock_far 60.0
set clock_slew_limit 60.0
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
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  if {$worst <= $clock_slew_limit} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set register [string match {SDF*} [[[$iterm getInst] getMaster] getName]]
    if {$register && (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $clock_far} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far] || [llength $far] == [llength $sinks]} continue
  set location [list [expr {$sum_x / double([llength $far]) / $dbu}] [expr {$sum_y / double([llength $far]) / $dbu}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$primary_suffix -net [$net getName] -load_pins $far \
    -location $location -buffer_name clock_far_[$net getId] -net_name clock_far_net_[$net getId]
  puts "eco: [llength $far] sinks of [$net getName] behind clock_far_[$net getId]"
}

# repairs on the routed wires
# estimate_parasitics would replace the extracted parasitics with placement estimates, so it is not called.
# A net that the repairs create has no wire until it is routed, which makes its path faster and errs
# towards more hold delay.

# setup at SS, then hold at SS and FF
# hold at a top read 4 to 6 ps worse in flat timing than in the block alone, so the block keeps 10 ps.
# The resizer gives every net that it touches, trials that it undoes included, its own placement estimate
# in place of the extracted parasitics, and with those it read 10.0 ps of hold at FF in r27 where a fresh
# session on the same database and SPEF read 7.6 ps (a flop-to-inverter net: 0.6 fF of estimated wire
# against next to none extracted). So after each repair the extracted parasitics are read again and the
# margins are judged on them. An endpoint that falls short there gets the shortfall as extra hold
# uncertainty on its capture clock pin for the next round, so that only the short endpoints are repaired
# again; a raise of the resizer's margin for every endpoint opened 6,921 nets in r28.
set eco_hold_margin 10.0
set eco_rounds 4
set hold_extra {}
set eco_log [open $build_dir/reports/eco_rounds.txt w]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  unset_dont_use [get_lib_cells $dont_use_slvt]
  set_dont_use $dont_use
  repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer" -verbose
  cap_slvt
  set_dont_use $dont_use_slvt
  set hold_cells [get_lib_cells $hold_delay_cells]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose
  set_dont_use $hold_cells
  set estimated [list [worst_slack -corner $setup_corner -max] [worst_slack -corner ss -min] [worst_slack -corner ff -min]]

  # judged on the extracted parasitics and the constraints alone
  read_spef $build_dir/route.spef
  foreach clock_pin [dict keys $hold_extra] {
    unset_clock_uncertainty -hold [get_pins $clock_pin]
  }
  set extracted [list [worst_slack -corner $setup_corner -max] [worst_slack -corner ss -min] [worst_slack -corner ff -min]]

  # short endpoints and their capture clock pins
  # path ends are read out before any constraint changes, since a change frees them. Only register,
  # latch and macro checks count: an uncertainty on a port or a clock gate's pin would reach every
  # register behind it.
  set short {}
  set short_end {}
  foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$eco_hold_margin - 0.5}] \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {![$path_end is_check] && ![$path_end is_latch_check]} continue
      set clock_path [$path_end target_clk_path]
      if {$clock_path eq "NULL"} continue
      set clock_pin [get_full_name [$clock_path pin]]
      if {![llength [get_pins -quiet $clock_pin]]} continue
      if {[string match ICG* [get_property [get_cells -of_objects [get_pins $clock_pin]] ref_name]]} continue
      set shortfall [expr {$eco_hold_margin - [sta::time_sta_ui [$path_end slack]]}]
      if {![dict exists $short $clock_pin] || [dict get $short $clock_pin] < $shortfall} {
        dict set short $clock_pin $shortfall
        dict set short_end $clock_pin [get_full_name [[$path_end vertex] pin]]
      }
    }
  }
  set line [format "round %d: setup SS / hold SS / hold FF %.1f / %.1f / %.1f ps on the resizer's parasitics, %.1f / %.1f / %.1f ps on the extracted ones, %d capture pins short of %.1f ps, %d with extra uncertainty" \
    $round {*}$estimated {*}$extracted [dict size $short] $eco_hold_margin [dict size $hold_extra]]
  puts $eco_log $line
  flush $eco_log
  puts "eco: $line"
  lassign $extracted setup hold_ss hold_ff
  if {$setup >= 0 && min($hold_ss, $hold_ff) >= $eco_hold_margin - 0.5} break
  if {$round == $eco_rounds} break

  # the clock's own hold uncertainty, read off one capture pin, since a pin's uncertainty replaces it
  if {![dict size $short]} break
  set probe [lindex [dict keys $short] 0]
  set probe_vertex [dict get $short_end $probe]
  set slack_clock [get_property [get_pins $probe_vertex] slack_min]
  set_clock_uncertainty -hold 0 [get_pins $probe]
  set clock_hold_uncertainty [expr {[get_property [get_pins $probe_vertex] slack_min] - $slack_clock}]
  unset_clock_uncertainty -hold [get_pins $probe]

  dict for {clock_pin shortfall} $short {
    set extra [expr {$shortfall + ([dict exists $hold_extra $clock_pin] ? [dict get $hold_extra $clock_pin] : 0.0)}]
    dict set hold_extra $clock_pin $extra
  }
  dict for {clock_pin extra} $hold_extra {
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $extra}] [get_pins $clock_pin]
  }
  puts "eco: clock hold uncertainty $clock_hold_uncertainty ps, extra on [dict size $hold_extra] capture pins"
}
close $eco_log
report_timing_stage eco_repaired

# cells that keep their master are locked while new and resized cells are legalized, since a cell
# moved under the kept wiring of a net that is not opened would short to it
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $held] cells held in place"

# nets of every new, resized or moved cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# scan-enable nets
# every DRT-1231 stop of the ECO router so far (r23, and three pins in r28) was at a flop's scan enable on
# a kept net that a repair pass ripped up, and each stop costs an attempt of about an hour, so every
# scan-enable net is opened as well and gets its pin access in the router's first pass
set scan_nets 0
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]] && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr scan_nets
  }
}
puts "eco: $scan_nets scan-enable nets opened as well"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
set summary [open $build_dir/reports/eco_route.txt w]
puts $summary "eco: [dict size $touched] nets routed again"
close $summary
# the kept wires fill the grid that the opened nets are routed on, so some overflow is left to the
# detailed router, which leaves the guides where it has to
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_eco.rpt

# the router runs in a session of its own, since the extracted parasitics and the router together
# outgrow the machine's 47 GB
write_db $build_dir/eco_placed.odb
