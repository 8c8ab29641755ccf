kind = "block"
kit = "asap7"

# size setting: twice the first plan of 49,000 cells; the size check allows 1.5 times it
cells = 98000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west, adjacent basis generator
[[timing.port]]
name = "basis_*"
modes = ["func"]
input_ns = [0.0, 0.376]

# west, receive path across the die
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.470]

# east, fronthaul framer
[[timing.port]]
name = "cancel_*"
modes = ["func"]
output_ns = [0.0, 0.424]

# north, configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

# one branch-sample every 8 cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

# receive in to cancelled out, every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# outline fixed at RTL freeze: 280.26 x 140.13 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 39272
max = 39274
