set clk_period 941

# functional mode: scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/pimc.sdc

# scan lockup latch, once the chains are stitched
# it feeds only the SI pin of the first core flop of chain 7, which scan_en deselects in this mode, and
# the two clocks are asynchronous here, so only the wire is bounded, to one core cycle
set lockup_latch [get_cells -quiet scan_lockup_latch]
if {[llength $lockup_latch]} {
  set_max_delay 941 -ignore_clock_latency -from $lockup_latch -to [get_clocks clk]
  # asynchronous clocks, so a hold check on the crossing means nothing
  set_false_path -hold -from $lockup_latch -to [get_clocks clk]
}
