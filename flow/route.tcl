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

# hold repair on routed lengths
# the new buffers and the cells that legalisation moves are routed again incrementally
global_route -start_incremental
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose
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
set start [clock seconds]
# ROUTE_ITERATIONS below the router's 64 gives a quick route that keeps its violations
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $iterations \
  -verbose 1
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

set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $build_dir/reports/route_drc.rpt]]]
}
set summary [open $build_dir/reports/route_summary.txt a]
puts $summary "global route $global_seconds s, detailed route $detailed_seconds s"
puts $summary "router violations $violations"
close $summary
puts [exec cat $build_dir/reports/global_route_summary.txt $build_dir/reports/hold_repair_summary.txt \
  $build_dir/reports/route_summary.txt]
