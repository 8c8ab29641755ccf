source flow/load.tcl
source flow/report.tcl
set_thread_count $threads

set database [expr {[info exists ::env(METRICS_DB)] ? $::env(METRICS_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(METRICS_SPEF)] ? $::env(METRICS_SPEF) : "$build_dir/views/pimc.spef"}]
set slvt_limit [expr {[info exists ::env(METRICS_SLVT_LIMIT)] ? $::env(METRICS_SLVT_LIMIT) : 25.0}]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

read_db $database
read_libraries {ss ff}
read_constraints func
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]
set failures {}
set lines {}

# area over the core, fill and taps aside
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set die [$block getDieArea]
lappend lines [format "die %.2f x %.2f um, core %.1f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
lappend lines [format "utilization on the core %.2f %% (standard cells %.1f um2, SRAMs %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
if {$cells == 0} {
  error "no standard cells in $database"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
lappend lines [format "SLVT %d of %d standard cells, %.2f %% (limit %.1f %%)" $slvt $cells $slvt_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
  lappend failures "SLVT share [format %.2f $slvt_share] % over $slvt_limit %"
}

# insertion delay and skew at the sinks of each clock, flops apart from the SRAM clock pins, the clock
# gates and the lockup latch, each end named
# SS figures are the late arrivals and FF figures the early ones, with both corners loaded
proc sink_class {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return sram }
  if {[string match ICG* $master]} { return gate }
  if {[regexp {^(DLL|DHL)} $master]} { return latch }
  return flop
}
proc pin_xy {pin} {
  lassign [sta::pin_location $pin] x y
  return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}
set sram_lead_planned 60.0
set sram_reach 60.0
foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
  foreach clock {clk ring_clk} {
    set classes {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict lappend classes [sink_class $pin] [list [get_property $pin $property] [get_full_name $pin]]
    }
    if {![dict exists $classes flop]} {
      error "no flop of $clock"
    }
    foreach class {flop sram gate latch} {
      if {![dict exists $classes $class]} continue
      set sorted [lsort -real -index 0 [dict get $classes $class]]
      set values [lmap entry $sorted {lindex $entry 0}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lassign [lindex $sorted 0] low low_pin
      lassign [lindex $sorted end] high high_pin
      lappend lines [format "%s %s %s: %d clock pins, insertion %.1f ps (%s) to %.1f ps (%s), mean %.1f ps, skew %.1f ps" \
        $corner $clock $class [llength $values] $low $low_pin $high $high_pin $mean [expr {$high - $low}]]
      if {$class eq "flop"} {
        set flop_entries $sorted
      }
    }
    # each SRAM against the flops within 60 um of it, as the tree stage plans it (60 ps ahead)
    if {[dict exists $classes sram]} {
      foreach entry [dict get $classes sram] {
        lassign $entry arrival name
        lassign [pin_xy [get_pins $name]] sx sy
        set near {}
        foreach flop $flop_entries {
          lassign [pin_xy [get_pins [lindex $flop 1]]] fx fy
          if {abs($fx - $sx) + abs($fy - $sy) < $sram_reach} {
            lappend near [lindex $flop 0]
          }
        }
        if {![llength $near]} {
          error "no flop within $sram_reach um of $name"
        }
        set near_mean [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
        lappend lines [format "%s %s SRAM %s: %.1f ps, %d flops within %.0f um at mean %.1f ps, lead %.1f ps (planned %.0f)" \
          $corner $clock $name $arrival [llength $near] $sram_reach $near_mean [expr {$near_mean - $arrival}] $sram_lead_planned]
      }
    }
  }
}
sta::redirect_string_begin
report_clock_skew -corner ss
report_clock_skew -corner ff
set skew_report [sta::redirect_string_end]
if {![regexp {skew} $skew_report]} {
  error "report_clock_skew printed no skew"
}

# accumulate loops at SS, no exception on them
foreach name {fine_accumulate coarse_accumulate} {
  set selection [dict get $named_paths $name]
  set from [get_cells -quiet [dict get $selection from]]
  if {[llength $from] == 0} {
    error "$name: no registers match"
  }
  set path [lindex [find_timing_paths -from $from -to $from -corner ss -path_delay max] 0]
  if {$path eq ""} {
    error "$name: no path"
  }
  set slack [get_property $path slack]
  lappend lines [format "%s setup slack at SS %.1f ps" $name $slack]
  if {$slack < 0} {
    lappend failures "$name misses setup by [format %.1f [expr {-$slack}]] ps"
  }
}

# the must-fail case writes a report of its own, so that it leaves the real one standing
set report [expr {[info exists ::env(METRICS_REPORT)] ? $::env(METRICS_REPORT) : "$build_dir/reports/metrics.txt"}]
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
puts $out $skew_report
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out [expr {[llength $failures] ? "METRICS FAIL" : "METRICS PASS"}]
close $out
puts [exec cat $report]
if {[llength $failures]} {
  exit 1
}
