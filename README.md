# IVANHOE-PIMC

IVANHOE-PIMC cancels passive intermodulation in the two receive branches of one cross-polarized
antenna pair of a 4T4R FDD radio unit. Both branches share one receive port at 61.44 Msps each,
with two basis terms per sample from the neighboring basis generator. A 4-tap RLS filter at
firmware-set delays removes the strong part of the interference, and an 8-tap sparse NLMS
filter removes the rest at delays that the block finds itself, by correlating the final residual
against both terms over a span of lags. The block is one flat ASAP7 macro, `pimc`, with six
256x64 SRAMs, built for 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

![routed layout](runs/pimc_layout.png)

The picture is the routed layout of run r14 over the 280.26 x 140.13 um outline, supply grid
hidden, with the basis macros at the west end and the map macros at the east end.

## Targets and results

The RTL is frozen at commit dd6e339 (`runs/rtl_freeze.rst`). Flow figures come from run r14,
which `make signoff` built in a fresh clone of commit b30c8ba from an empty build folder through
routing, GDS and the hand-off views, followed by the whole sign-off run and the own checks
(`runs/routed_signoff.rst`). The block is flat, so sign-off's own timing is the flat timing.
Nothing is signed off: the sign-off run ended `SIGNOFF FAIL`, with the misses below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, both modes, every corner | 0 | +8.6 ps | sign-off `slack`, r14 |
| Hold slack at SS and FF | 0 | +2.2 ps | sign-off `slack`, r14 |
| Accumulate loops at SS | closed, no exception | +471.6 ps fine, +442.2 ps coarse | `make metrics`, r14 |
| Latency, receive in to cancelled out | fixed, at most 18 cycles | 16 cycles on every output of every run | bench, RTL |
| Latency on the netlist | fixed, at most 18 cycles | 16 cycles in all 11 runs | `make netlist-latency`, final netlist of r14 |
| Throughput | one branch-sample per 8 cycles | 8.00 cycles per sample | bench `workload`, RTL |
| Output bit-exact to the model | every bit | 0 mismatches in 11 runs | bench, RTL |
| Coverage | 90% of lines and of branches | 98.58% and 97.04% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, r14 |
| Static IR drop | 3% per rail | VDD 5.35% (miss), VSS 1.7% (estimate) | sign-off `ir`, r14 |
| Clock slew | sign-off's limit, 60 ps at TT | 87.9 ps on 4 of 18,986 clock pins (miss) | sign-off `clocks`, r14 |
| Data slew | 0.25 ns | 38 pins over at SS, worst 0.584 ns (miss) | sign-off `electrical`, r14 |
| Port buffers | a buffer at every switching input | 3 inputs without (miss) | sign-off `electrical`, r14 |
| Routing, DRC, LVS | clean | clean (DRC on 87 of 435 windows) | sign-off `routing`, `drc`, `lvs`, r14 |
| Power | reported | 62.56 mW at TT (estimate) | sign-off `power`, r14 |
| Scan | eight chains, balanced | 2,374 and seven of 2,373 flops; every chain shifts | `make scan-shift`, r14 |
| Control outputs after reset | never unknown | known in all 836 samples | `make four-state`, r14 |
| SLVT share | at most 25% of cells | 2.07% | `make metrics`, r14 |
| Utilization on the core | 54% at the start | 54% at floorplan, 59.60% routed | `make metrics`, r14 |
| Clock insertion at SS | reported | `clk` 207.6 to 380.2 ps, `ring_clk` 145.8 to 158.8 ps | `make metrics`, r14 |
| Cells | about 49,000 planned, 98,000 ceiling | 106,178 synthesized, 121,228 routed | sign-off `size`, `make metrics`, r14 |
| Gate-level simulation | every run, synthesized and final netlist | 22 of 22 pass | sign-off `gatesim`, r14 |
| Equivalence, final to synthesized netlist and to the RTL | proved | 6 of 6, 7 of 7 | sign-off `equiv`, `rtl`, r14 |
| Antennas | clean | nothing to judge: the kit has no antenna rules | r14 |

Figures that rest on the SRAM's typical-only model (the SRAM paths, the power and the drop) are
estimates. `CORR_LAGS` is 4: the first synthesis gave 108,245 cells at 8 lags and 98,421 at 4
(`runs/sizing.rst`).

## Closed and open

Closed:
- specification, interface manual, integration notes, scan notes and the design review table
  (`doc/`);
- the bit-exact reference model and the vectors of the eleven bench runs (`model/`,
  `tests/cases/`);
- the RTL of every unit at `CORR_LAGS` = 4, frozen at dd6e339 with the 280.26 x 140.13 um
  outline (`runs/rtl_freeze.rst`);
- the self-checking testbench, written from the specification; sign-off's coverage and mutant
  bars;
- constraints for the `func` and `shift` modes, and the flow from synthesis to GDS and the
  hand-off views: scan chains stitched by location with one lockup latch, clock gates split by
  location, the SRAM clock branch ahead of the flops around the SRAMs, setup and hold repair after
  the tree and at global route, detailed routing to zero violations in seven passes (run r14);
- `make signoff` from a clean checkout (run r14): in its sign-off run, lock (in the working
  checkout), design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, sdc, constrained, exceptions, goals, and every item of routing, drc,
  lvs, parasitics, corners, slack and power pass;
- the own checks that the requirements name beyond sign-off, each seen to fail once on a broken
  input: metrics, scan shift through all eight chains, the four-state simulation and the latency
  on the netlist, all passing on the final netlist and layout of r14.

Open, each in `signoff/pending` with its figure:
- static IR drop on VDD is 5.35% against 3%. The ten VDD sites of the assumed 50 um bump lattice
  lie 30 to 50 um from the west and north edges, where the drop gathers on the M8 and M9 straps;
  VSS, with 18 sites, reads 1.7%. Wider or denser M8 and M9 straps, or a lattice offset that gives
  both rails three rows of sites, need a rebuild from the power grid;
- clock slew at TT is 87.9 ps on four `u_input.sample_basis` flops, 120 um from their leaf
  buffer, against 60 ps;
- data slew at SS exceeds 0.25 ns on 38 pins (worst 0.584 ns behind an INVx1 driving 8 loads),
  and the inputs `ring_in_strobe`, `ring_rst_n` and `rst_n` meet a flop or gate with no buffer;
- the ECO stage (`make eco`: `flow/eco.tcl`, then `flow/eco_route.tcl`) buffers the inputs,
  gives the far clock sinks their own buffer and repairs slew on the routed database of r14, but
  its router ran out of the machine's memory at 14 threads (runs r15 and r16), and at 6 threads
  (r17) its first pass on the repaired database stood at 2.4 million markers after 42 minutes and
  was stopped, which points at the repair session's legalisation moving cells under the kept
  wiring (not checked). The stage stands outside the chain to GDS, and no ECO database has reached
  sign-off;
- the block is about 2.5 times the planned 49,000 cells (121,228 routed), so the outline is larger
  than the planned 200 x 100 um;
- the platform links its 211120 RVT FF SIMPLE Liberty to a 250407 release whose XOR, XNOR and
  half-adder arcs differ from the SS and TT files, so OpenSTA cannot pair those arcs across
  corners in the flow's multi-corner sessions (STA-1111); sign-off times one corner at a time;
- three mutants survive (`doc/verification.rst`); none is observable at the ports.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3, GNU make, jq and tcllib,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `.ci/run`
installs what the distribution carries.

## Use

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow through global
placement with its landing checks, the early sign-off run on the placed database, and the
floorplan check on a database broken on purpose. Through `.ci/run` with an empty home on a fresh
clone of commit 5272739 it passed in about 20 minutes. Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement with the scan chains and the split clock gates |
| `make cts` | clock trees, the SRAM clock branch, setup and hold repair |
| `make route` | global routing, setup and hold repair, detailed routing pass by pass (`ROUTE_ITERATIONS` caps the passes, `ROUTE_SECONDS` sets an optional time budget) |
| `make eco` | repair on the extracted routed database (input buffers, far clock sinks, slew, setup and hold), then the changed nets routed again in a session of their own (`ECO_ROUTE_PASSES`, `ECO_THREADS`); not yet part of the chain to GDS |
| `make final gds views` | filled rows, final database, DEF, netlist and SDC; GDS; LEF, Liberty at SS, TT and FF, SPEF, pin order |
| `make signoff` | every stage to GDS and views, then the whole sign-off run with `--record` and the own checks side by side |
| `make picture` | the layout picture of the final database |
| `make own-checks` | scan shift, four-state simulation, netlist latency and the metrics script, each with its must-fail case |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model` | the model's self-test, and the vectors regenerated and compared |

Each stage is redone when the digest of its inputs changes. Routing repeats exactly only at the
same thread count: run r14 used `THREADS=14 ROUTE_SECONDS=8400 SIGNOFF_JOBS=14` and took about
three hours, of which detailed routing took 106 minutes and 40 GB. Build results go to `build/`, which
is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the product package |
| `tb/` | the testbench, the scan and four-state benches, and models of the SRAM and the clock-gate cell |
| `model/` | the reference model and the vector generator |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `constraints/` | SDC by mode, and the constraints of the timing views |
| `flow/`, `mk/`, `scripts/` | the Tcl flow, its make rules and the own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, scan, verification plan, model, design review |
| `runs/` | the runs table, run records, `signoff.csv` and the layout picture |
