# IVANHOE-PIMC

IVANHOE-PIMC cancels passive intermodulation in the two receive branches of one cross-polarized
antenna pair of a 4T4R FDD radio unit. Both branches share one receive port at 61.44 Msps each,
with two basis terms per sample from the neighboring basis generator. A 4-tap RLS filter at
firmware-set delays removes the strong part of the interference, and an 8-tap sparse NLMS
filter removes the rest at delays that the block finds itself, by correlating the final residual
against both terms over a span of lags. The block is one flat ASAP7 macro, `pimc`, with six
256x64 SRAMs, built for 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

![routed layout](runs/pimc_layout.png)

The picture is the routed layout of run r27 over the 280.26 x 140.13 um outline, supply grid
hidden, with the basis macros at the west end and the map macros at the east end.

## Targets and results

The RTL is frozen at commit dd6e339 (`runs/rtl_freeze.rst`). The block is flat, so sign-off's own
timing is the flat timing.

**The chain at the current commit has not signed off.** Since r27 the flow fixes the outline (no
change to any database), splits the clock gates at gaps and at 60 um, and judges the ECO repair's
margins on the extracted parasitics. Its clean run r28 (`make signoff` in a fresh clone of
ece5eca, `runs/closure.rst`) routed to zero violations, but its ECO repair raised the hold margin
for every endpoint, opened 6,921 nets instead of 658, and the ECO router then stopped twice on
scan-enable pins without an access point (`DRT-1231`); the run was stopped before sign-off,
since a third attempt, the views and the sign-off run would have taken about three more hours. No figure below comes from r28, and no release run was made.

The figures below come from two earlier runs of `make signoff` in a fresh clone with an empty
build folder, and both ended `SIGNOFF PASS` with all eight own checks passing:

- r27: `make signoff THREADS=14 ROUTE_SECONDS=8400 SIGNOFF_JOBS=14 ROUTED=eco ECO_THREADS=14` on
  commit 918514a, which built every stage to GDS and views through the ECO stage (hold repaired
  to 10 ps on the routed parasitics, 658 nets routed again to zero violations in four passes)
  and then ran the whole sign-off and the own checks, in 271 minutes (`runs/clean_eco.rst`).
  It was the default chain from 1f3c648 until the changes above;
- r20: `make signoff THREADS=14 ROUTE_SECONDS=8400 SIGNOFF_JOBS=14` on commit 2769fdd, before the
  ECO stage was written, in 166 minutes (`runs/clean_checkout.rst`); `ROUTED=route` gives that
  chain now, with the same stage scripts apart from the slew stage's choice of input and the
  file of the metrics must-fail case. Run r25 took r20's routed database through the ECO stage
  with slacks within 0.4 ps of r27's (`runs/routed_signoff.rst`).

| Target | Limit | r27 (default chain) | r20 (without the ECO stage) | Source |
|---|---|---|---|---|
| Setup slack, both modes, every corner | 0 | +16.3 ps | +17.4 ps | sign-off `slack` |
| Hold slack at SS and FF | 0 | +20.2 ps and +8.0 ps | +19.8 ps and +5.1 ps | sign-off `slack` |
| Accumulate loops at SS | closed, no exception | +466.5 ps fine, +428.2 ps coarse | +466.9 ps, +428.2 ps | `make metrics` |
| Latency, receive in to cancelled out | fixed, at most 18 cycles | 16 cycles on every output of every run | the same | bench, RTL |
| Latency on the netlist | fixed, at most 18 cycles | 16 cycles in all 11 runs | 16 cycles in all 11 runs | `make netlist-latency`, final netlist |
| Throughput | one branch-sample per 8 cycles | 8.00 cycles per sample | the same | bench `workload`, RTL |
| Output bit-exact to the model | every bit | 0 mismatches in 11 runs | the same | bench, RTL |
| Coverage | 90% of lines and of branches | 98.58% and 97.04% | the same | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | the same | sign-off `mutants` |
| Static IR drop | 3% per rail | VDD 2.28%, VSS 1.17% (estimates) | the same | sign-off `ir` |
| Clock slew | sign-off's limit, 60 ps at TT | 53.2 ps | 53.2 ps | sign-off `clocks` |
| Data slew | 0.25 ns | 0.233 ns at SS | 0.2446 ns at SS | sign-off `electrical` |
| Port buffers | a buffer at every switching input | every input but the clocks | the same | sign-off `electrical` |
| Routing, DRC, LVS | clean | clean (DRC on 87 windows) | the same | sign-off `routing`, `drc`, `lvs` |
| Power | reported | 62.63 mW at TT (estimate) | 62.63 mW (estimate) | sign-off `power` |
| Scan | eight chains, balanced | 2,374 and seven of 2,373 flops; every chain shifts | the same | `make scan-shift` |
| Control outputs after reset | never unknown | known in all 836 samples | the same | `make four-state` |
| SLVT share | at most 25% of cells | 2.82% | 2.83% | `make metrics` |
| Utilization on the core | 54% at the start | 54% at floorplan, 59.71% routed | 59.62% routed | `make metrics` |
| Clock insertion at SS | reported | `clk` 213.4 to 389.6 ps, `ring_clk` 147.1 to 160.3 ps | `clk` 214.0 to 390.4 ps, `ring_clk` 147.0 to 160.2 ps | `make metrics` |
| Cells | the frozen RTL's size, about 106,000 synthesized and 122,000 routed (the first plan's 49,000 was an estimate; sign-off's size setting is twice it, 98,000, and its check allows 1.5 times the setting) | 106,184 synthesized (sign-off `size` 1.0618e5), 121,637 routed | 106,178 synthesized, 121,308 routed | sign-off `size`, `make metrics` |
| Die area | 39,272 to 39,274 um2, the 280.26 x 140.13 um outline fixed at RTL freeze | 39,272.8 um2 | the same | sign-off goal `die_area_um2`, `check_floorplan` |
| Gate-level simulation | every run, synthesized and final netlist | 22 of 22 pass | 22 of 22 pass | sign-off `gatesim` |
| Equivalence, final netlist to synthesized netlist and to the RTL | proved | 6 of 6 proved; 7 of 7 pass, with 11 of 57,939 compare points on random runs | the same | sign-off `equiv`, `rtl` |
| Antennas | clean | nothing to judge: the kit has no antenna rules | the same | sign-off `antenna` |

`runs/signoff.csv` holds the figures of r27's sign-off, written by its `--record`.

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
  hand-off views: the outline fixed at RTL freeze and checked to the database unit, scan chains
  stitched by location with one lockup latch, clock gates split by location at gaps and at most
  60 um across (no buffer after the tree), buffers at every input but the clocks, the SRAM clock
  branch ahead of the flops around the SRAMs, slew, setup and hold repair after the tree and at
  global route, detailed routing to zero violations, the slew ECO on the routed database, and the
  ECO stage, which repairs hold and slew with its margins judged on the extracted parasitics and
  routes the changed nets again, part of the default chain; every stage's time and peak memory
  recorded, and content checksums of every stage;
- the hand-off views (`make views`: GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF, SDC of
  both modes, pin order), read against the design by `make read-views` (`runs/handoff.rst`), and
  the integration notes (`doc/integration.rst`);
- the power grid, with M8 and M9 straps as pairs of lines and three rows of bump sites a rail;
- sign-off, for the chain of commit 918514a (not the current one, see above): `SIGNOFF PASS` on
  run r27, `make signoff` through the ECO stage from a clean checkout of 918514a with an empty
  build folder, as on run r20 (without the ECO stage, clean
  checkout of 2769fdd) and run r25, with every check passed or not applicable (lock in a clone,
  which passes in the working checkout; nothing frozen; no antenna rules in the kit; no rebuilt
  view, hardened block or fault case); `signoff/pending` is empty;
- the own checks that the requirements name beyond sign-off, each seen to fail once on a broken
  input: metrics, scan shift through all eight chains, the four-state simulation and the latency
  on the netlist, all passing on the final netlists and layouts of r20, r25 and r27; and since
  then the views reading and the netlist latency held to the fixed 16 cycles, both run with
  their must-fail cases on r27's views and netlist, and the stage-times report with its
  must-fail case.

Open and weaknesses:
- the ECO stage at the current commit: the resizer re-estimates every net that it looks at in
  place of the extracted parasitics, which is why r27's repair read 10.0 ps of hold at FF where
  sign-off read 8.0 ps. The stage now judges its margins on the extracted parasitics and raises
  the margin given to the resizer by the shortfall, but the raise is global: in r28 it added
  3,468 instances and opened 6,921 nets for the ECO router, which did not finish
  (`runs/closure.rst`, items 2 and 6). A raise at the short endpoints alone is not written;
- margins are thin on the signed-off chain: the worst hold slack is 8.0 ps at FF and the worst
  data slew 17 ps under the limit (r27);
- routing does not repeat exactly at a fixed thread count. The first stage whose output differs
  between two builds is detailed routing, from global-route databases equal in content, so the
  cause lies in the tool's router (first pass 27,842, 27,838 and 27,836 markers in r18, r20 and
  r27; `runs/closure.rst`, item 3). The placement also differs by one cell's orientation between
  builds, which the tree stage's legalization removes; that legalization also undoes the
  placement's mirroring, whose wire-length gain is therefore lost (listed, not changed);
- detailed routing and the ECO router hold 42 to 44 GB of the machine's 47 GB at 14 threads. The
  memory grows with the work done in the router's first pass and does not follow the thread
  count, the allocator's arenas or the stepping mode (`runs/closure.rst`, item 4); it was not
  brought down, and the memory watchdog stays the guard;
- the SRAM clock branch, planned 60 ps ahead of the flops around the SRAMs, leads them by 104 to
  143 ps at SS once routed (r27); it is reported, not corrected;
- the hand-off LEF obstructs M8 and M9 over the whole die as well as M1 to M7, so the M9 supply
  straps lie inside an M9 obstruction, and the Liberty models have no arc at `scan_en` and
  `test_mode`, which the views' mode holds at 0 (`doc/integration.rst`);
- sign-off's `rtl` comparison is not a full proof: 11 of 57,939 compare points rest on random
  runs of 20,000 cycles (`doc/verification.rst`);
- the ECO router's retry after `DRT-1231` (a pin without an access point) opens the named pin's
  net and routes again. It ran for the first time in a chain in r28: the first attempt stopped
  on one scan-enable pin, the second, with that net opened, on two more; each attempt is a full
  ECO route of about an hour, so a large ECO takes hours this way;
- the block is about 2.5 times the first plan's estimate of 49,000 cells (121,637 routed in r27),
  so the outline is larger than the first plan's 200 x 100 um;
- the platform links its 211120 RVT FF SIMPLE Liberty to a 250407 release whose XOR, XNOR and
  half-adder arcs differ from the SS and TT files, so OpenSTA cannot pair those arcs across
  corners in the flow's multi-corner sessions (STA-1111); sign-off times one corner at a time;
- three mutants survive (`doc/verification.rst`); none is observable at the ports.

## Release

Release 1.0 is not made. It needs a chain that signs off at the release commit: `make signoff`
from a clean checkout to `SIGNOFF PASS` with the die-area goal, all own checks passing, and
`signoff run signoff/pimc.toml --release` on that build, none of which has run at the current
commit (r28 stopped in the ECO router). The last signed-off chain is r27's, on commit 918514a,
whose figures the table above gives.

The hand-off views are built by `make views` (and by `make signoff`) into `build/pimc/views/`:
`pimc.gds`, `pimc.lef`, `pimc.v`, `pimc_ss.lib`, `pimc_tt.lib`, `pimc_ff.lib`, `pimc.spef`,
`pimc_func.sdc`, `pimc_shift.sdc` and the pin order `pimc_pins.txt`; `make read-views` reads them
against the design. The integration notes (`doc/integration.rst`) give their figures from r27.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, KLayout and its Python module (`$PYTHON_EXE`, for `make read-views`),
Verilator, Icarus Verilog, Python 3, GNU make, GNU time, jq and tcllib, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `.ci/run` installs what the distribution
carries.

## Use

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow through global
placement with its landing checks, the early sign-off run on the placed database, and the
floorplan check on two databases broken on purpose (a turned macro and a moved clock pin; a die
grown by two rows). Through `.ci/run` with an empty home on a fresh clone of commit 6e6c78e it
passed in 17.9 minutes. Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement with the scan chains and the split clock gates |
| `make cts` | clock trees, the SRAM clock branch, setup and hold repair |
| `make route` | global routing, setup and hold repair, detailed routing pass by pass (`ROUTE_ITERATIONS` caps the passes, `ROUTE_SECONDS` sets an optional time budget) |
| `make slew-eco` | drivers over the slew limit on their extracted routed wires take the SLVT cell of the same footprint; no wire changes (part of the chain to GDS) |
| `make eco` | repair on the routed parasitics (input buffers, far clock sinks, SLVT swaps within 5% of the slew limit, setup, hold to 10 ps), then the changed nets routed again in a session of their own (`ECO_ROUTE_PASSES`, `ECO_THREADS`); part of the chain to GDS unless `ROUTED=route` |
| `make final gds views` | filled rows, final database, DEF, netlist and SDC; GDS; LEF, Liberty at SS, TT and FF, SPEF, pin order |
| `make signoff` | every stage to GDS and views, through the ECO stage, then the whole sign-off run with `--record` and the own checks side by side; `ROUTED=route` leaves the ECO stage out |
| `make picture` | the layout picture of the final database |
| `make own-checks` | scan shift, four-state simulation, netlist latency, the metrics script and the views reading, each with its must-fail case, and the stage-times must-fail case |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database; `make check-floorplan-outline-fault` shows it failing on another outline |
| `make read-views` | the hand-off views read against the design, the floorplan and the port budgets (`runs/handoff.rst`), with `read-views-fault` |
| `make netlist-latency` | the eleven bench runs on the final netlist, held to the fixed 16 cycles and the limit of 18, with `netlist-latency-fault` on a netlist one cycle late |
| `make stage-times` | wall time and peak memory of every stage from GNU time |
| `make checksums` | content checksums of every stage's database, for comparing two builds |
| `make model` | the model's self-test, and the vectors regenerated and compared |

Each stage is redone when the digest of its inputs changes (a digest of database bytes, so a
stage after a database equal in content but not in bytes is redone too). Routing changes with the
thread count, and at a fixed count it repeats up to global routing but not in detailed routing
(`runs/closure.rst`, item 3). The command for a clean run is `make signoff THREADS=14
SIGNOFF_JOBS=14 ECO_THREADS=14`, without `ROUTE_SECONDS`, so that routing ends on pass counts.
From an empty build folder r27 took 271 minutes (with a time budget that it did not reach). r28
took 28 minutes to the clock trees and 110 minutes in the route stage, and the ECO router's first
attempt 63 minutes; `make stage-times` lists every stage's time and peak memory. Detailed routing
and the ECO router each hold 42 to 44 GB of the machine's memory at 14 threads.
Build results go to `build/`, which is not part of the
repository.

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
