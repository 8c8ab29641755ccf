set clk_period 941

# functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# port slews without driving cells
# a driving cell on the clock port would add its delay to every arc of the timing model, so the ports take
# the slew of a BUFx2 instead and the top times its own drivers
set_input_transition 20 [all_inputs]
set_load 4 [all_outputs]

# only a typical SRAM view exists, so its delays take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
