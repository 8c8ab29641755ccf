source flow/load.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set corner $::env(CORNER)
set views $build_dir/views
set spef $views/$design.spef

# one corner a session
# with several corners loaded the fast model takes slow clock-to-output delays, which hides hold at the top
set_thread_count $threads
read_db $build_dir/final.odb
read_libraries $corner
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

# layout views from the setup corner's session
if {$corner eq $setup_corner} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

read_spef $spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
