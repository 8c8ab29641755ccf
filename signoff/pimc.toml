include = "signoff/pimc.limits.toml"
design = "design.json"

# about 130,000 cells flat, so every tool gets three times its usual time
patience = 3

# the flow's build folder, which another run can name with -D build=...
[vars]
build = "build/pimc"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# drop analysis fed only at the chip grid's assumed bump sites: one a rail every 50 um, where the
# rail's M8 and M9 straps cross (flow/pdn.tcl). Each strap is a pair of lines 5.6 um apart, so a bump
# pad lands on the four crossings of its site, and each crossing is one feed point
[power]
sources.VDD = [
  ["M9", 37.94, 29.77],
  ["M9", 37.94, 35.37],
  ["M9", 43.54, 29.77],
  ["M9", 43.54, 35.37],
  ["M9", 37.94, 79.77],
  ["M9", 37.94, 85.37],
  ["M9", 43.54, 79.77],
  ["M9", 43.54, 85.37],
  ["M9", 37.94, 129.77],
  ["M9", 37.94, 135.37],
  ["M9", 43.54, 129.77],
  ["M9", 43.54, 135.37],
  ["M9", 87.94, 29.77],
  ["M9", 87.94, 35.37],
  ["M9", 93.54, 29.77],
  ["M9", 93.54, 35.37],
  ["M9", 87.94, 79.77],
  ["M9", 87.94, 85.37],
  ["M9", 93.54, 79.77],
  ["M9", 93.54, 85.37],
  ["M9", 87.94, 129.77],
  ["M9", 87.94, 135.37],
  ["M9", 93.54, 129.77],
  ["M9", 93.54, 135.37],
  ["M9", 137.94, 29.77],
  ["M9", 137.94, 35.37],
  ["M9", 143.54, 29.77],
  ["M9", 143.54, 35.37],
  ["M9", 137.94, 79.77],
  ["M9", 137.94, 85.37],
  ["M9", 143.54, 79.77],
  ["M9", 143.54, 85.37],
  ["M9", 137.94, 129.77],
  ["M9", 137.94, 135.37],
  ["M9", 143.54, 129.77],
  ["M9", 143.54, 135.37],
  ["M9", 187.94, 29.77],
  ["M9", 187.94, 35.37],
  ["M9", 193.54, 29.77],
  ["M9", 193.54, 35.37],
  ["M9", 187.94, 79.77],
  ["M9", 187.94, 85.37],
  ["M9", 193.54, 79.77],
  ["M9", 193.54, 85.37],
  ["M9", 187.94, 129.77],
  ["M9", 187.94, 135.37],
  ["M9", 193.54, 129.77],
  ["M9", 193.54, 135.37],
  ["M9", 237.94, 29.77],
  ["M9", 237.94, 35.37],
  ["M9", 243.54, 29.77],
  ["M9", 243.54, 35.37],
  ["M9", 237.94, 79.77],
  ["M9", 237.94, 85.37],
  ["M9", 243.54, 79.77],
  ["M9", 243.54, 85.37],
  ["M9", 237.94, 129.77],
  ["M9", 237.94, 135.37],
  ["M9", 243.54, 129.77],
  ["M9", 243.54, 135.37],
]
sources.VSS = [
  ["M9", 12.94, 4.77],
  ["M9", 12.94, 10.37],
  ["M9", 18.54, 4.77],
  ["M9", 18.54, 10.37],
  ["M9", 12.94, 54.77],
  ["M9", 12.94, 60.37],
  ["M9", 18.54, 54.77],
  ["M9", 18.54, 60.37],
  ["M9", 12.94, 104.77],
  ["M9", 12.94, 110.37],
  ["M9", 18.54, 104.77],
  ["M9", 18.54, 110.37],
  ["M9", 62.94, 4.77],
  ["M9", 62.94, 10.37],
  ["M9", 68.54, 4.77],
  ["M9", 68.54, 10.37],
  ["M9", 62.94, 54.77],
  ["M9", 62.94, 60.37],
  ["M9", 68.54, 54.77],
  ["M9", 68.54, 60.37],
  ["M9", 62.94, 104.77],
  ["M9", 62.94, 110.37],
  ["M9", 68.54, 104.77],
  ["M9", 68.54, 110.37],
  ["M9", 112.94, 4.77],
  ["M9", 112.94, 10.37],
  ["M9", 118.54, 4.77],
  ["M9", 118.54, 10.37],
  ["M9", 112.94, 54.77],
  ["M9", 112.94, 60.37],
  ["M9", 118.54, 54.77],
  ["M9", 118.54, 60.37],
  ["M9", 112.94, 104.77],
  ["M9", 112.94, 110.37],
  ["M9", 118.54, 104.77],
  ["M9", 118.54, 110.37],
  ["M9", 162.94, 4.77],
  ["M9", 162.94, 10.37],
  ["M9", 168.54, 4.77],
  ["M9", 168.54, 10.37],
  ["M9", 162.94, 54.77],
  ["M9", 162.94, 60.37],
  ["M9", 168.54, 54.77],
  ["M9", 168.54, 60.37],
  ["M9", 162.94, 104.77],
  ["M9", 162.94, 110.37],
  ["M9", 168.54, 104.77],
  ["M9", 168.54, 110.37],
  ["M9", 212.94, 4.77],
  ["M9", 212.94, 10.37],
  ["M9", 218.54, 4.77],
  ["M9", 218.54, 10.37],
  ["M9", 212.94, 54.77],
  ["M9", 212.94, 60.37],
  ["M9", 218.54, 54.77],
  ["M9", 218.54, 60.37],
  ["M9", 212.94, 104.77],
  ["M9", 212.94, 110.37],
  ["M9", 218.54, 104.77],
  ["M9", 218.54, 110.37],
  ["M9", 262.94, 4.77],
  ["M9", 262.94, 10.37],
  ["M9", 268.54, 4.77],
  ["M9", 268.54, 10.37],
  ["M9", 262.94, 54.77],
  ["M9", 262.94, 60.37],
  ["M9", 268.54, 54.77],
  ["M9", 268.54, 60.37],
  ["M9", 262.94, 104.77],
  ["M9", 262.94, 110.37],
  ["M9", 268.54, 104.77],
  ["M9", 268.54, 110.37],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains after synthesis, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch of scan chain 7 between the last ring_clk flop and the first clk flop, transparent while ring_clk is low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets pass through their own two-flop synchronizer before any register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.request_reg", "u_regs.acknowledge_reg", "u_regs.busy_reg", "u_regs.ready_reg"]
reason = "four-phase handshake lines and the core's ready line, each into a two-flop pimc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.request_address*", "u_ring_if.request_write_reg", "u_ring_if.request_data*", "u_regs.read_data*"]
reason = "held stable while the request or acknowledge that qualifies them is high, and sampled only behind the synchronized qualifier"

# boundary cells and the budgets of ports that the locked limits leave to the implementation
[[timing.port]]
name = "*"
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
