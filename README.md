# IVANHOE-PIMC

IVANHOE-PIMC cancels passive intermodulation in the two receive branches of one cross-polarized
antenna pair of a 4T4R FDD radio unit. Both branches share one receive port at 61.44 Msps each,
with two basis terms per sample from the neighboring basis generator. A 4-tap RLS filter at
firmware-set delays removes the strong part of the interference, and an 8-tap sparse NLMS
filter removes the rest at delays that the block finds itself, by correlating the final residual
against both terms over a span of lags. The block is one flat ASAP7 macro, `pimc`, with six
256x64 SRAMs, built for 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

![routed layout](runs/pimc_layout.png)

The picture is the routed layout of run r20 over the 280.26 x 140.13 um outline, supply grid
hidden, with the basis macros at the west end and the map macros at the east end.

## Targets and results

The RTL is frozen at commit dd6e339 (`runs/rtl_freeze.rst`). Flow figures come from run r20:
`make signoff` in a fresh clone of commit 2769fdd with an empty build folder, which built every
stage to GDS and views and then ran the whole sign-off and the own checks in 166 minutes
(`runs/clean_checkout.rst`). The block is flat, so sign-off's own timing is the flat timing. The
sign-off run ended `SIGNOFF PASS`, and all eight own checks passed.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, both modes, every corner | 0 | +17.4 ps | sign-off `slack`, r20 |
| Hold slack at SS and FF | 0 | +5.1 ps | sign-off `slack`, r20 |
| Accumulate loops at SS | closed, no exception | +466.9 ps fine, +428.2 ps coarse | `make metrics`, r20 |
| Latency, receive in to cancelled out | fixed, at most 18 cycles | 16 cycles on every output of every run | bench, RTL |
| Latency on the netlist | fixed, at most 18 cycles | 16 cycles in all 11 runs | `make netlist-latency`, final netlist of r20 |
| Throughput | one branch-sample per 8 cycles | 8.00 cycles per sample | bench `workload`, RTL |
| Output bit-exact to the model | every bit | 0 mismatches in 11 runs | bench, RTL |
| Coverage | 90% of lines and of branches | 98.58% and 97.04% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, r20 |
| Static IR drop | 3% per rail | VDD 2.28%, VSS 1.17% (estimates) | sign-off `ir`, r20 |
| Clock slew | sign-off's limit, 60 ps at TT | 53.2 ps | sign-off `clocks`, r20 |
| Data slew | 0.25 ns | 0.2446 ns at SS | sign-off `electrical`, r20 |
| Port buffers | a buffer at every switching input | every input but the clocks | sign-off `electrical`, r20 |
| Routing, DRC, LVS | clean | clean (DRC on 87 of 435 windows) | sign-off `routing`, `drc`, `lvs`, r20 |
| Power | reported | 62.63 mW at TT (estimate) | sign-off `power`, r20 |
| Scan | eight chains, balanced | 2,374 and seven of 2,373 flops; every chain shifts | `make scan-shift`, r20 |
| Control outputs after reset | never unknown | known in all 836 samples | `make four-state`, r20 |
| SLVT share | at most 25% of cells | 2.83% | `make metrics`, r20 |
| Utilization on the core | 54% at the start | 54% at floorplan, 59.62% routed | `make metrics`, r20 |
| Clock insertion at SS | reported | `clk` 214.0 to 390.4 ps, `ring_clk` 147.0 to 160.2 ps | `make metrics`, r20 |
| Cells | about 49,000 planned, 98,000 ceiling | 106,178 synthesized, 121,308 routed | sign-off `size`, `make metrics`, r20 |
| Gate-level simulation | every run, synthesized and final netlist | 22 of 22 pass | sign-off `gatesim`, r20 |
| Equivalence, final netlist to synthesized netlist and to the RTL | proved | 6 of 6 proved; 7 of 7 pass, with 11 of 57,939 compare points on random runs | sign-off `equiv`, `rtl`, r20 |
| Antennas | clean | nothing to judge: the kit has no antenna rules | r20 |

Figures that rest on the SRAM's typical-only model (the SRAM paths, the power and the drop) are
estimates. The drop also rests on the bump sites that `doc/integration.rst` lists. `CORR_LAGS`
is 4: the first synthesis gave 108,245 cells at 8 lags and 98,421 at 4 (`runs/sizing.rst`).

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
  location, buffers at every input but the clocks, the SRAM clock branch ahead of the flops
  around the SRAMs, far clock sinks behind their own buffer, slew, setup and hold repair after
  the tree and at global route, detailed routing to zero violations in six passes, and the slew
  ECO on the routed database;
- the power grid, with M8 and M9 straps as pairs of lines and three rows of bump sites a rail;
- sign-off: `SIGNOFF PASS` on run r20, `make signoff` from a clean checkout of 2769fdd with an
  empty build folder, with every check passed or not applicable (lock in a clone, which passes in
  the working checkout; nothing frozen; no antenna rules in the kit; no rebuilt view, hardened
  block or fault case); `signoff/pending` is empty;
- the own checks that the requirements name beyond sign-off, each seen to fail once on a broken
  input: metrics, scan shift through all eight chains, the four-state simulation and the latency
  on the netlist, all passing on the final netlist and layout of r20.

Open and weaknesses:
- the worst data slew is 5.4 ps under the limit and the worst hold slack 5.1 ps over zero, so
  small changes to the flow can bring either back. Routing at a fixed thread count did not repeat
  exactly between r18 and r20 (first pass 27,842 and 27,838 markers), so these margins move a
  little from run to run;
- sign-off's `rtl` comparison is not a full proof: 11 of 57,939 compare points rest on random
  runs of 20,000 cycles (`doc/verification.rst`);
- the ECO stage (`make eco`: `flow/eco.tcl`, then `flow/eco_route.tcl`), which re-routes the nets
  that a repair on the routed database changes, has never finished on this machine. In run r23 on
  the routed database of r20, with unchanged cells locked and the route stage's SPEF read, the
  repair added 80 buffers and the router took its markers from 3,072 to 553 in two passes, then
  stopped on a pin without an access point (DRT-1231). Sign-off's closing notes (`signoff help
  closing`, ASAP7) cure that by removing the wires of the affected nets as well and routing again,
  which has not been run (`runs/routed_signoff.rst`). The stage stands outside the chain to GDS;
- the block is about 2.5 times the planned 49,000 cells (121,308 routed), so the outline is larger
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
clone of commit e2ef02b it passed in 13.4 minutes. Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement with the scan chains and the split clock gates |
| `make cts` | clock trees, the SRAM clock branch, setup and hold repair |
| `make route` | global routing, setup and hold repair, detailed routing pass by pass (`ROUTE_ITERATIONS` caps the passes, `ROUTE_SECONDS` sets an optional time budget) |
| `make slew-eco` | drivers over the slew limit on their extracted routed wires take the SLVT cell of the same footprint; no wire changes (part of the chain to GDS) |
| `make eco` | repair on the extracted routed database (input buffers, far clock sinks, slew, setup and hold), then the changed nets routed again in a session of their own (`ECO_ROUTE_PASSES`, `ECO_THREADS`); not part of the chain to GDS, and its router has not finished on this machine |
| `make final gds views` | filled rows, final database, DEF, netlist and SDC; GDS; LEF, Liberty at SS, TT and FF, SPEF, pin order |
| `make signoff` | every stage to GDS and views, then the whole sign-off run with `--record` and the own checks side by side |
| `make picture` | the layout picture of the final database |
| `make own-checks` | scan shift, four-state simulation, netlist latency and the metrics script, each with its must-fail case |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model` | the model's self-test, and the vectors regenerated and compared |

Each stage is redone when the digest of its inputs changes. Routing changes with the thread
count, and at a fixed count it repeated closely but not exactly (runs r18 and r20). Runs r14, r18
and r20 used `THREADS=14 ROUTE_SECONDS=8400 SIGNOFF_JOBS=14` and took between 166 minutes (r20)
and about three hours; detailed routing took 96 to 117 minutes with about 43 GB of the machine's
memory in use. Build results go to `build/`, which is not part of the repository.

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
