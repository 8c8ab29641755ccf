# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# BUFx2 drivers on every input, clocks too, and 4 fF loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# design rules
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# only a typical SRAM view exists, so its early delays take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
# only a typical SRAM view exists, so its late delays take 10%
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# basis and receive ports
set basis_ports [get_ports {basis_data[*] basis_valid basis_tag}]
set_input_delay {*}$core_clock -max 376 $basis_ports
set_input_delay {*}$core_clock -min 0 $basis_ports
set rx_ports [get_ports {rx_data[*] rx_valid rx_tag}]
set_input_delay {*}$core_clock -max 470 $rx_ports
set_input_delay {*}$core_clock -min 0 $rx_ports

# cancelled output
set cancel_ports [get_ports {cancel_data[*] cancel_valid cancel_tag}]
set_output_delay {*}$core_clock -max 424 $cancel_ports
set_output_delay {*}$core_clock -min 0 $cancel_ports

# ring ports
set ring_inputs [get_ports {ring_in_data[*] ring_in_strobe}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_strobe}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports, 40% of the clk period for the tester
# chain 7 starts on the ring flops, so its input follows ring_clk
set scan_budget [expr {0.4 * $clk_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$ring_clock -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
# both resets are asynchronous and enter two-flop synchronizers, so only their wire is bounded
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# asynchronous resets, so a hold check on them means nothing
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
set ring_to_core [get_cells {u_ring_if.request_reg u_ring_if.request_write_reg u_ring_if.request_address* u_ring_if.request_data*}]
set core_to_ring [get_cells {u_regs.acknowledge_reg u_regs.busy_reg u_regs.ready_reg u_regs.read_data*}]
# the clocks are asynchronous; the request passes pimc_sync and its fields are held until acknowledged, so only the wire is bounded, to one core cycle
set_max_delay 941 -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
# asynchronous clocks, so a hold check on the crossing means nothing
set_false_path -hold -from $ring_to_core -to [get_clocks clk]
# acknowledge, busy and ready pass pimc_sync and the read data is held while acknowledged, so only the wire is bounded, to one core cycle
set_max_delay 941 -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
# asynchronous clocks, so a hold check on the crossing means nothing
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]
