source flow/load.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set ::clock_tree_built 1
open_stage slew_eco ss
set_propagated_clock [all_clocks]

# row fill
# plain fillers only, since the DECAP cells carry M1 that would meet the routed wires and the drop that is
# judged is static; each gap takes the flavour of its neighbours' implant
set fillers {}
foreach vt $vt_loaded {
  lappend fillers FILLER_ASAP7_75t_[dict get $vt_suffix $vt] FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose

# physical-only masters, left out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical $build_dir/final.v
write_sdc -no_timestamp $build_dir/final_func.sdc
