source flow/settings.tcl

# routing: signals up to M7, the chip grid alone on M8 and M9
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

proc macro_view {corner} {
  global macro_lib macro_master build_dir
  set view $build_dir/views/${macro_master}_$corner.lib
  if {![file exists $view]} {
    file mkdir [file dirname $view]
    set text [read [set in [open $macro_lib]]]
    close $in
    set out [open $view w]
    puts -nonewline $out [string map [list "library($macro_master)" "library(${macro_master}_$corner)"] $text]
    close $out
  }
  return $view
}

proc read_libraries {{names {}}} {
  global corners vt_loaded macro_lib
  set wanted [expr {[llength $names] ? $names : [dict keys $corners]}]
  define_corners {*}$wanted
  foreach corner $wanted {
    set name [dict get $corners $corner]
    foreach lib [liberty_files $name $vt_loaded] {
      read_liberty -corner $corner $lib
    }
    # the SRAM has only a typical view, so every corner reads it, each under its own library name
    read_liberty -corner $corner [macro_view $corner]
  }
}

proc read_constraints {{mode func}} {
  global dont_use dont_use_slvt platform_dir
  # a name that matches nothing only warns, so any warning stops the stage
  sta::redirect_string_begin
  read_sdc constraints/$mode.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[string match "*WARNING STA*" $messages] || [string match "*ERROR*" $messages]} {
    error "constraints/$mode.sdc read with warnings"
  }
  source $platform_dir/setRC.tcl
  # the platform leaves M8 and M9 without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_dont_use [concat $dont_use $dont_use_slvt]
}

proc open_stage {name {corners {}} {mode func}} {
  global build_dir threads signal_layers clock_layers
  set_thread_count $threads
  read_db $build_dir/$name.odb
  read_libraries $corners
  read_constraints $mode
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# SLVT share at or below 25% of standard cells
# repair_timing has no cap on threshold swaps, so the SLVT cells with the most slack go back to LVT
proc cap_slvt {} {
  set block [ord::get_db_block]
  set slvt_limit 0.25
  set logic_cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr logic_cells
    }
  }
  set slvt_cells [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]
  set excess [expr {[llength $slvt_cells] - int(floor($slvt_limit * $logic_cells))}]
  if {$excess <= 0} {
    return
  }
  set ranked {}
  foreach cell $slvt_cells {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $cell]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set cell [lindex $entry 1]
    set master [get_property $cell ref_name]
    replace_cell $cell [lindex [get_lib_cells */[string range $master 0 end-2]L] 0]
  }
  puts "SLVT cap: $excess cells back to LVT"
}
