source flow/load.tcl
read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build_dir/final.odb"}]

# routed layout with the supply grid hidden, about 700 pixels wide
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  runs/pimc_layout.png
