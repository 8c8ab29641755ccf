source flow/load.tcl
source flow/report.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set ::clock_tree_built 1
open_stage cts {ss ff}
set_propagated_clock [all_clocks]
source flow/names.tcl

# layer capacity held back
# M2 carries the rails and most pin access, and M3 the escapes from it, so the lower layers keep more room
# for the detailed router than the platform's flat 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.15

# global route
# without -allow_congestion any overflow left after the iterations stops the stage
set start [clock seconds]
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
set global_seconds [expr {[clock seconds] - $start}]
write_guides $build_dir/route.guide

estimate_parasitics -global_routing
report_timing_stage global_route

# slew, setup and hold repair on routed lengths
# global-route parasitics cost about 27 ps of setup against the tree's estimate (r11), so setup is repaired
# here with margin; the new buffers and the cells that legalisation moves are routed again incrementally
global_route -start_incremental
# long routed nets first: a NOR2x1 on a 71 um detour reached 281 ps of slew in r14 (limit 250)
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports test_mode]
unset_dont_use [get_lib_cells $dont_use_slvt]
set_dont_use $dont_use
repair_timing -setup -setup_margin 15 -repair_tns 50 -verbose
cap_slvt
set_dont_use $dont_use_slvt
set hold_cells [get_lib_cells $hold_delay_cells]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose
set_dont_use $hold_cells
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_timing_stage hold_repair
write_db $build_dir/global_route.odb

# antennas
# the platform's LEFs carry no antenna rules and it has no diode cell, so this check has nothing to judge
check_antennas -report_file $build_dir/reports/antennas.txt

# detailed route
# The router is stepped pass by pass, so that the stage always ends with a database and a count.
# Pass 0 is the router's own first pass (every net, size 7, 3 maze rounds). The two further passes that
# rip up every net again each take as long as the first at this size (56 minutes at 14 threads in r12),
# so the schedule goes straight on to the router's repair rows, which rip up only the nets at a
# violation: offsets 0 to -6 in turn, the marker cost raised each round of seven.
# ROUTE_ITERATIONS caps the passes (the router's own default table has 64 rows); ROUTE_SECONDS, when set,
# ends the schedule where one more pass, as long as the last, would end later than that many seconds after
# the start of detailed routing, which makes the
# result depend on the machine's speed, so the log names the pass at which it ended.
set start [clock seconds]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
set budget [expr {[info exists ::env(ROUTE_SECONDS)] && $::env(ROUTE_SECONDS) ne "" ? $::env(ROUTE_SECONDS) : 0}]
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 -single_step_dr -verbose 1
set shape_cost 8
set marker_cost 32
set pass_log [open $build_dir/reports/route_passes.txt w]
proc log_pass {pass args_used} {
  global pass_log start
  set line [format "pass %2d  args {%s}  violations %d  elapsed %d s" $pass $args_used \
    [detailed_route_num_drvs] [expr {[clock seconds] - $start}]]
  puts $pass_log $line
  flush $pass_log
  puts "route: $line"
}
# size offset maze_rounds drc_cost marker_cost fixed_shape_cost marker_decay ripup(0 violations, 1 all) follow_guide
set step [list 7 0 3 $shape_cost 0 $shape_cost 0.95 1 true]
set pass_start [clock seconds]
drt::step_dr {*}$step
set last_seconds [expr {[clock seconds] - $pass_start}]
log_pass 0 $step
set pass 1
set round 0
while {$pass < $iterations && [detailed_route_num_drvs] > 0} {
  # a pass is not begun if one more pass as long as the last would end past the budget
  if {$budget > 0 && [clock seconds] - $start + $last_seconds > $budget} {
    puts "route: time budget of $budget s reached after pass [expr {$pass - 1}]"
    puts $pass_log "time budget of $budget s reached after pass [expr {$pass - 1}]"
    break
  }
  set offset [expr {-(($pass - 1) % 7)}]
  set round [expr {($pass - 1) / 7}]
  set step [list 7 $offset 8 [expr {$shape_cost * (1 << min($round, 4))}] $marker_cost $shape_cost 0.95 0 true]
  set pass_start [clock seconds]
  drt::step_dr {*}$step
  set last_seconds [expr {[clock seconds] - $pass_start}]
  log_pass $pass $step
  incr pass
}
set violations [detailed_route_num_drvs]
drt::step_end
close $pass_log
set detailed_seconds [expr {[clock seconds] - $start}]
if {![design_is_routed]} {
  error "nets left unrouted"
}
write_db $build_dir/route.odb

# routed timing
# extraction drops the router's patches, so it follows the write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_timing_stage route

set summary [open $build_dir/reports/route_summary.txt a]
puts $summary "global route $global_seconds s, detailed route $detailed_seconds s"
puts $summary "router violations $violations after [expr {$pass}] passes"
close $summary
puts [exec cat $build_dir/reports/global_route_summary.txt $build_dir/reports/hold_repair_summary.txt \
  $build_dir/reports/route_summary.txt]
