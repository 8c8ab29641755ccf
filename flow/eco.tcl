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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_stage eco_routed

# cells as routed
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the extracted wires, setup at SS, then hold at SS and FF
global_route -start_incremental
unset_dont_use [get_lib_cells $dont_use_slvt]
set_dont_use $dont_use
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer" -verbose
cap_slvt
set_dont_use $dont_use_slvt
set hold_cells [get_lib_cells $hold_delay_cells]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
set_dont_use $hold_cells
set_placement_padding -global -left 1 -right 1
detailed_placement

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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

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
set summary [open $build_dir/reports/eco_route.txt w]
puts $summary "eco: [dict size $touched] nets routed again, router violations $violations after $pass passes"
close $summary
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}
write_db $build_dir/eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_stage eco
puts [exec cat $build_dir/reports/eco_routed_summary.txt $build_dir/reports/eco_summary.txt]
