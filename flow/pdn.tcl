source flow/load.tcl
set_thread_count $threads
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# chip grid: 50 um bump pitch per rail, so M8 and M9 pairs repeat every 50 um with the rails 25 um apart
# M8 and M9 lines may be at most 2 um wide, so each strap is a pair of 1.6 um lines 5.6 um apart, and a
# bump pad lands on the four crossings of its site; one line gave 5.35% of VDD drop in run r14.
# pdngen leaves out a third line between the two, and a second line 2 um from the first
set bump_pitch 50.0
set chip_strap 1.6
set line_offset 2.8
# the M8 rows are centred 4.33 um into the core, so that the six rows of both rails fit the core's
# 133.65 um height with equal margins and each rail has three; the M9 columns give one rail six and the
# other five
set m8_offset 4.33
set m9_offset 12.5

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
foreach line {-1 1} {
  foreach net {VSS VDD} rail_offset {0 25} {
    add_pdn_stripe -grid core -layer M8 -nets $net -width $chip_strap -pitch $bump_pitch \
      -offset [expr {$m8_offset + $rail_offset + $line * $line_offset}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $chip_strap -pitch $bump_pitch \
      -offset [expr {$m9_offset + $rail_offset + $line * $line_offset}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# default V8 arrays break the wire rules on the chip grid
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM rails are M4 only, so M5 straps cross every macro and meet the M6 straps above
define_pdn_grid -name sram -macro -cells $macro_master -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.txt
}

write_db $build_dir/pdn.odb
