source flow/load.tcl
source flow/report.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set ::clock_tree_built 1
# the routed database: the route stage's, or the ECO stage's when ROUTED is eco
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "route"}]
open_stage $routed {ss ff}
set_propagated_clock [all_clocks]
read_spef $build_dir/$routed.spef

# slew on the routed wires
# a driver still over the limit on its extracted wire takes the SLVT cell of the same function, which
# has the same footprint and pins, so no wire changes. Two pins behind a NOR2x1 on a long wire kept
# 267 to 269 ps at SS in run r18 (limit 250)
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {
    lappend pins $pin
  }
  # every violation line must have been read
  if {[llength $pins] != [regexp -all -line {\(VIOLATED\)$} $report]} {
    error "slew report not fully read:\n$report"
  }
  return $pins
}

unset_case_analysis [get_ports test_mode]
set drivers {}
foreach pin [slew_violators] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set swapped 0
foreach name [dict keys $drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
    error "no faster flavour for $name ($master)"
  }
  replace_cell $cell [lindex [get_lib_cells */${stem}SL] 0]
  puts "slew eco: $name $master to ${stem}SL"
  incr swapped
}
set left [slew_violators]
set_case_analysis 0 [get_ports test_mode]
if {[llength $left]} {
  error "slew over the limit after the swap: $left"
}

write_db $build_dir/slew_eco.odb
report_timing_stage slew_eco
set summary [open $build_dir/reports/slew_eco_summary.txt a]
puts $summary "slew eco: $swapped drivers to SLVT"
close $summary
puts [exec cat $build_dir/reports/slew_eco_summary.txt]
