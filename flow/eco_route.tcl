source flow/load.tcl
source flow/report.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set ::clock_tree_built 1
open_stage eco_placed {ss ff}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# pins that an earlier attempt found without an access point
# the router stops with DRT-1231 when a repair pass rips up a kept net whose pin got no access point in
# this session (a flop's scan enable in r23), so that net loses its wires too and is routed from its guide
set reopen_file $build_dir/eco_reopen.txt
if {[file exists $reopen_file]} {
  set in [open $reopen_file]
  set pins [split [string trim [read $in]] "\n"]
  close $in
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco route: wires of [$net getName] removed for $pin"
  }
}

# the router first routes the opened nets around the kept wires, then repairs only where a violation stands,
# pass by pass up to ECO_ROUTE_PASSES, so that it also works on what the main route left
set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 16}]
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -drc_report_iter_step 1 -single_step_dr -verbose 1
drt::step_dr 7 0 3 8 0 8 0.95 3 true
puts "eco route: pass 0 violations [detailed_route_num_drvs]"
for {set pass 1} {$pass < $passes && [detailed_route_num_drvs] > 0} {incr pass} {
  drt::step_dr 7 [expr {-(($pass - 1) % 7)}] 8 [expr {8 << min(($pass - 1) / 7, 4)}] 32 8 0.95 0 true
  puts "eco route: pass $pass violations [detailed_route_num_drvs]"
}
set violations [detailed_route_num_drvs]
drt::step_end
set summary [open $build_dir/reports/eco_route.txt a]
puts $summary "router violations $violations after $pass passes"
close $summary
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}
write_db $build_dir/eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_timing_stage eco
puts [exec cat $build_dir/reports/eco_routed_summary.txt $build_dir/reports/eco_summary.txt $build_dir/reports/eco_route.txt]
