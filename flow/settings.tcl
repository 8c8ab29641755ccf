set design pimc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pimc"}]
set threads 8

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeram_256x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib

# threshold flavours: flops, ties, taps and clock cells come from the first
set vt_suffix {LVT L RVT R SLVT SL}
set vt_used {LVT RVT}
set vt_loaded {LVT RVT SLVT}
set primary_suffix [dict get $vt_suffix [lindex $vt_used 0]]

proc liberty_files {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      lappend files [lindex $found 0]
    }
  }
  return $files
}

set cell_lefs {}
foreach vt $vt_loaded {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# SS, 0.63 V, 100 C sets the clock; FF is the hold corner
set corners {ss SS tt TT ff FF}
set setup_corner ss
set hold_corners {ss ff}

# DFFHQx4 has no scan twin, and the sub-x1 drives crowd pin access
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_slvt {*_ASAP7_75t_SL}
# delay cells, barred with the other sub-x1 cells, freed for hold repair alone
set hold_delay_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}

set tie_high TIEHIx1_ASAP7_75t_$primary_suffix
set tie_low TIELOx1_ASAP7_75t_$primary_suffix
set buffer_cell BUFx2_ASAP7_75t_$primary_suffix
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix
set site asap7sc7p5t
