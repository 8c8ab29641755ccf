source flow/load.tcl
source flow/report.tcl
open_stage global_place {ss ff}
set block [ord::get_db_block]

source flow/scan_stitch.tcl
source flow/clock_gates.tcl

# constraints again, since the lockup latch now exists
read_constraints func

# clock gates see their clock about 110 ps ahead of the flops once the tree is built (the gate and the
# buffer level below it, run r09), so their enable paths are repaired against that earlier edge;
# the gated outputs are set back to zero, since an ideal latency on a pin also reaches its fanout
set gate_clock_pins {}
set gated_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"]] {
  switch [get_property $pin lib_pin_name] {
    CLK {
      lappend gate_clock_pins $pin
    }
    GCLK {
      lappend gated_clock_pins $pin
    }
  }
}
set_clock_latency -110 $gate_clock_pins
set_clock_latency 0 $gated_clock_pins

# scan enable tree
# scan_en is constant under the func case analysis, so the resizer leaves its 16,000 loads alone, and
# repair_design with the case lifted stalls on a net this size. The tree is built from load positions
# before any parasitics exist, since insert_buffer would otherwise estimate the whole net again each time
set scan_buffer BUFx4f_ASAP7_75t_$primary_suffix
set scan_fanout 24
set level 0
while {[llength [set scan_loads [get_pins -of_objects [get_nets scan_en] -filter "direction==input"]]] > 1} {
  set loads {}
  foreach pin $scan_loads {
    lassign [sta::pin_location $pin] x y
    lappend loads [list [expr {$x * 1e6}] [expr {$y * 1e6}] $pin]
  }
  set groups [expr {int(ceil([llength $loads] / double($scan_fanout)))}]
  set strip_size [expr {int(ceil([llength $loads] / double(max(1, round(sqrt($groups))))))}]
  set loads [lsort -real -index 0 $loads]
  set index 0
  for {set strip 0} {$strip < [llength $loads]} {incr strip $strip_size} {
    set column [lsort -real -index 1 [lrange $loads $strip [expr {$strip + $strip_size - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $scan_fanout} {
      set chunk [lrange $column $first [expr {$first + $scan_fanout - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $chunk {
        lassign $load x y pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins $pin
      }
      set location [list [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]]
      insert_buffer -buffer_cell $scan_buffer -net scan_en -load_pins $pins -location $location \
        -buffer_name scan_enable_buffer_$level -net_name scan_enable_$level
      incr index
    }
  }
  puts "scan enable tree: level $level, $index buffers"
  incr level

  # upper levels drive long wires across the die, so they take stronger buffers and fewer loads
  set scan_buffer BUFx12f_ASAP7_75t_$primary_suffix
  set scan_fanout 6
}

# input buffers
# once the scan enable has its tree, every input but the clocks meets a buffer at its pin, so the driver that the top sees is always the same
# cell; three inputs met a gate or a synchronizer directly in run r14
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk ring_clk} || $net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
  set safe [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location [list $x $y] \
    -buffer_name input_buffer_$safe -net_name ${safe}_buffered
  puts "input buffer on $name"
}

# test_mode is constant in both modes, so the resizer would leave its inverters alone (an INVx1 on eight
# loads reached 584 ps at SS in r14); its case is lifted for the repair and set back as func.sdc has it
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

set_placement_padding -global -left 1 -right 1
detailed_placement

# setup repair at SS, SLVT allowed
# the 25 ps margin covers the gap between placement wire estimates and routed parasitics,
# since clock skew is already in the 28 ps uncertainty
estimate_parasitics -placement
unset_dont_use [get_lib_cells $dont_use_slvt]
set_dont_use $dont_use
# the worst quarter of failing endpoints only: repairing all of them took over 20 minutes,
# and the rest move with the RTL and with repair after the clock tree
repair_timing -setup -setup_margin 25 -repair_tns 25 -verbose

cap_slvt
set_dont_use $dont_use_slvt

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/place.odb

estimate_parasitics -placement
report_timing_stage place
cell_census $build_dir/reports/place_cells.txt

# scan enable slew, with the case analysis lifted
unset_case_analysis [get_ports scan_en]
set scan_slew 0.0
foreach net [get_nets -quiet {scan_en scan_enable_*}] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set scan_slew [expr {max($scan_slew, [get_property $pin slew_max])}]
  }
}
set out [open $build_dir/reports/place_summary.txt a]
puts $out "scan enable tree: $level levels, worst load slew [format %.1f $scan_slew] ps"
close $out
puts [exec cat $build_dir/reports/place_summary.txt $build_dir/reports/place_cells.txt]

# placement density over the outline, grid hidden
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} runs/pimc_place.png
