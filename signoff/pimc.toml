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
# rail's M8 and M9 straps cross (flow/pdn.tcl)
[power]
sources.VDD = [
  ["M9", 40.74, 40.74],
  ["M9", 40.74, 90.74],
  ["M9", 90.74, 40.74],
  ["M9", 90.74, 90.74],
  ["M9", 140.74, 40.74],
  ["M9", 140.74, 90.74],
  ["M9", 190.74, 40.74],
  ["M9", 190.74, 90.74],
  ["M9", 240.74, 40.74],
  ["M9", 240.74, 90.74],
]
sources.VSS = [
  ["M9", 15.74, 15.74],
  ["M9", 15.74, 65.74],
  ["M9", 15.74, 115.74],
  ["M9", 65.74, 15.74],
  ["M9", 65.74, 65.74],
  ["M9", 65.74, 115.74],
  ["M9", 115.74, 15.74],
  ["M9", 115.74, 65.74],
  ["M9", 115.74, 115.74],
  ["M9", 165.74, 15.74],
  ["M9", 165.74, 65.74],
  ["M9", 165.74, 115.74],
  ["M9", 215.74, 15.74],
  ["M9", 215.74, 65.74],
  ["M9", 215.74, 115.74],
  ["M9", 265.74, 15.74],
  ["M9", 265.74, 65.74],
  ["M9", 265.74, 115.74],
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
from = ["u_ring_if.request_reg", "u_regs.acknowledge_reg", "u_regs.busy_reg"]
reason = "four-phase handshake lines, each into a two-flop pimc_sync"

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
