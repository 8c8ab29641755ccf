# IVANHOE-PIMC

IVANHOE-PIMC cancels passive intermodulation in the two receive branches of one cross-polarized
antenna pair of a 4T4R FDD radio unit. Both branches share one receive port at 61.44 Msps each,
with two basis terms per sample from the neighboring basis generator. A 4-tap RLS filter at
firmware-set delays removes the strong part of the interference, and an 8-tap sparse NLMS
filter removes the rest at delays that the block finds itself, by correlating the final residual
against both terms over a span of lags. The block is one flat ASAP7 macro, `pimc`, with six
256x64 SRAMs, built for 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

![routed layout](runs/pimc_layout.png)

The picture is the routed layout of run r31 over the 280.26 x 140.13 um outline, supply grid
hidden, with the basis macros at the west end and the map macros at the east end.

## Targets and results

The RTL is that of commit a5e1886 (`runs/rtl_freeze.rst`). The block is flat, so sign-off's own
timing is the flat timing.

The figures below come from run r31 (`runs/release.rst`): `make signoff THREADS=14
SIGNOFF_JOBS=14 ECO_THREADS=14 SIGNOFF_ARGS="--record"` in a fresh clone of a5e1886 with an
empty build folder. It built every stage to GDS and views through the ECO stage in 204 minutes,
all eleven own checks passed, and its sign-off run ended `SIGNOFF PASS` with 27 checks passed
and the rest not applicable, and wrote `runs/signoff.csv`. On the same build, from a clone of
c7b91e5, whose later files are documents and records, `signoff run signoff/pimc.toml --release`
ended `SIGNOFF PASS` with 28 checks passed (its record check: 17 of 17 figures). The netlist latency
ran with the final vectors, which no commit after a5e1886 changes: 16 cycles in all 12 runs.
The r30 column is the previous signed-off chain (RTL of a3c2bc0).

| Target | Limit | r31 (release chain) | r30 | Source |
|---|---|---|---|---|
| Setup slack, both modes, every corner | 0 | +7.6 ps (SS, `func`) | +19.0 ps | sign-off `slack` |
| Hold slack at SS and FF | 0 | +24.2 ps and +4.4 ps (+14.9 ps at TT) | +21.3 ps and +9.0 ps | sign-off `slack` |
| Accumulate loops at SS | closed, no exception | +457.3 ps fine, +448.0 ps coarse | +447.7 ps, +474.4 ps | `make metrics` |
| Latency, receive in to cancelled out | fixed, at most 18 cycles | 16 cycles on every output of every run | the same | bench, RTL |
| Latency on the netlist | fixed, at most 18 cycles | 16 cycles in all 12 runs | the same | `make netlist-latency`, final netlist |
| Throughput | one branch-sample per 8 cycles | 8.00 cycles per sample | the same | bench `workload`, RTL |
| Output bit-exact to the model | every bit | 0 mismatches in 12 runs | the same | bench, RTL |
| Coverage | 90% of lines and of branches | 99.02% and 97.81% | 99.01% and 97.80% | sign-off `coverage` |
| Mutants caught | 85% of all, 70% in control | 28 of 30, 20 of 20 | the same | sign-off `mutants` |
| Static IR drop | 3% per rail | VDD 2.31%, VSS 1.15% (estimates) | VDD 2.31%, VSS 1.14% | sign-off `ir` |
| Clock slew | sign-off's limit, 60 ps at TT | 28.1 ps | 31.7 ps | sign-off `clocks` |
| Data slew | 0.25 ns | 0.229 ns at SS | 0.232 ns at SS | sign-off `electrical` |
| Port buffers | a buffer at every switching input | every input but the clocks | the same | sign-off `electrical` |
| Routing, DRC, LVS | clean | clean (DRC on 87 of 435 windows) | clean | sign-off `routing`, `drc`, `lvs` |
| Power | reported | 62.26 mW at TT (estimate) | 62.41 mW | sign-off `power` |
| Scan | eight chains, balanced | eight chains, two of 2,381 flops and six of 2,380; every chain shifts | eight of 2,380 | `make scan-shift` |
| Control outputs after reset | never unknown | known in all 836 samples | the same | `make four-state` |
| SLVT share | at most 25% of cells | 2.73% | 2.90% | `make metrics` |
| Utilization on the core | 54% at the start | 54% at floorplan, 59.71% routed | 59.87% routed | `make metrics` |
| Clock insertion at SS | reported | `clk` flops 312.5 to 369.5 ps, SRAM pins 199.8 to 223.7 ps, `ring_clk` 156.9 to 163.4 ps | `clk` flops 317.4 to 406.3 ps, SRAM pins 246.7 to 270.3 ps, `ring_clk` 155.7 to 162.1 ps | `make metrics` |
| Cells | the RTL's size, about 107,000 synthesized and 123,000 routed (the first plan's 49,000 was an estimate; sign-off's size setting is twice it, 98,000, and its check allows 1.5 times the setting) | 107,251 synthesized, 122,112 routed | 107,024 synthesized, 122,677 routed | sign-off `size`, `make metrics` |
| Die area | 39,272 to 39,274 um2, the 280.26 x 140.13 um outline fixed at RTL freeze | 39,272.8 um2 | the same | sign-off goal `die_area_um2`, `check_floorplan` |
| Gate-level simulation | every run, synthesized and final netlist | 24 of 24 pass | the same | sign-off `gatesim` |
| Equivalence, final netlist to synthesized netlist and to the RTL | proved | 6 of 6 proved; 7 of 7 pass, with 11 of 58,110 compare points on random runs | 6 of 6; 7 of 7 | sign-off `equiv`, `rtl` |
| Antennas | clean | nothing to judge: the kit has no antenna rules | the same | sign-off `antenna` |

`runs/signoff.csv` holds the figures of r31's sign-off, written by its `--record`.

Figures that rest on the SRAM's typical-only model (the SRAM paths, the power and the drop) are
estimates. The drop also rests on the bump sites that `doc/integration.rst` lists. `CORR_LAGS`
is 4: the first synthesis gave 108,245 cells at 8 lags and 98,421 at 4 (`runs/sizing.rst`).

## Closed and open

Closed:
- specification, interface manual, integration notes, scan notes and the design review table
  (`doc/`);
- the bit-exact reference model and the vectors of the twelve bench runs (`model/`,
  `tests/cases/`), among them the picker's rule on the raw source (`raw_pick`), the snapshots
  before and inside the slot where a new tap set takes effect (end of `picker`), and the ring
  request left in the core's synchronizer, the late acknowledge after a ring reset with `clk`
  stopped or slow, and the request dropped before the core's late take (end of `resets`), each
  failing on the RTL before its correction;
- the RTL of every unit at `CORR_LAGS` = 4, first frozen at dd6e339 with the 280.26 x 140.13 um
  outline and corrected at 39bcd77, a3c2bc0 and a5e1886 (`runs/rtl_freeze.rst`), with the core's
  ready line to the ring side named as a crossing in the constraints and in sign-off's
  configuration;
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
- sign-off of the release chain: run r31 built every stage from a fresh clone of a5e1886 to GDS
  and views, and sign-off on that build gave `SIGNOFF PASS` with `--record` (27 checks passed)
  and with `--release` (28 passed), the rest not applicable (lock in a clone, which passes in the
  working checkout; nothing frozen; no antenna rules in the kit; no rebuilt view, hardened block
  or fault case; the record is written, not compared, in the recording run); `signoff/pending`
  is empty;
- the own checks that the requirements name beyond sign-off, each with its must-fail case: the
  metrics, scan shift through all eight chains, the four-state simulation, the latency on the
  netlist held to the fixed 16 cycles, the views reading and the stage-times report, all passing
  on r31's final netlist, layout and views, with the final vectors.

Open and weaknesses:
- the ECO stage's repair gives an endpoint that falls short on the extracted parasitics the
  shortfall as extra hold uncertainty on its capture pin for the next round. In r31 the first
  round read 10.0 ps at FF in the resizer's view and 4.6 ps extracted, 25 pins short; in rounds
  2 to 4 the resizer stopped with `RSZ-0064` and made no move, as in r29, so the ECO's hold
  target of 10 ps is not met on the extracted parasitics (sign-off +4.4 ps). In r30 the same
  loop lifted the figure from 7.4 to 9.4 ps; why the resizer moves in some builds and not in
  others was not found. Pins of clock gates and ports are left out of the raise, since their
  uncertainty would reach every register behind them;
- margins are thin: hold +4.4 ps at FF on a scan-in step, the worst data slew 21 ps under its
  limit, and setup +7.6 ps at SS (r31). The ECO stage's setup repair works to a margin of 0;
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
- the SRAM clock branch, planned 60 ps ahead of the flops around the SRAMs, leads them by more
  once routed (116 to 142 ps at SS in r31); it is reported, not corrected;
- the hand-off LEF obstructs M8 and M9 over the whole die as well as M1 to M7, so the M9 supply
  straps lie inside an M9 obstruction, and the Liberty models have no arc at `scan_en` and
  `test_mode`, which the views' mode holds at 0 (`doc/integration.rst`);
- sign-off's `rtl` comparison is not a full proof: some compare points rest on random runs
  (`doc/verification.rst`);
- the ECO router's retry after `DRT-1231` (a pin without an access point) opens the named pin's
  net and routes again, a full ECO route of about an hour per attempt. Every such stop so far was
  at a scan-enable pin, so the ECO stage now opens every scan-enable net from the start;
- the block is about 2.5 times the first plan's estimate of 49,000 cells, so the outline is
  larger than the first plan's 200 x 100 um;
- the platform links its 211120 RVT FF SIMPLE Liberty to a 250407 release whose XOR, XNOR and
  half-adder arcs differ from the SS and TT files, so OpenSTA cannot pair those arcs across
  corners in the flow's multi-corner sessions (STA-1111); sign-off times one corner at a time;
- two mutants survive (`doc/verification.rst`): an inverted clock on the ring side's
  request-payload gate, which loads the same values half a ring cycle early, and a stuck bit on
  the divider's unreachable hold arm; neither is observable at the ports, and sign-off did not
  prove either equivalent;
- the picker rule on the raw source: a held tap outside the sweep's span keeps its held score and
  can still displace a stronger map pair; taps kept on a raw sweep carry their raw energy as
  score when firmware moves to the residual source; `clear_scores` does not lower a held tap in
  the span of a raw sweep, which is ranked on its map energy anyway. The 16-channel study of the
  defect was not repeated; `raw_pick` checks the rule bit for bit on one channel;
- snapshots under streaming samples are checked with NLMS and RLS on only inside the slot of
  sample `s_end + 256`, and there only at the positions that the pick changes and with that
  sample following one of the other branch (end of `picker`); elsewhere only with both filters
  off, since the model cannot place coefficient commits within a slot. Right after `s_end + 255`
  of the same branch, that sample's last bank writes can still come after the load, and only
  the restart condition of the zero-reading flag keeps them from ending it; no run reaches that
  case, and a mutant that drops the condition passes every run;
- the ring-reset handshake, by reasoning: if a ring reset drops a request that the core's
  synchronizer has sampled but the core has not yet taken (`clk` stopped after that edge, or
  slow), the core takes it at its next edges with its ready line still high. A next request
  raised within the request and payload wires' delay before that take edge (at most one core
  period, by the constraints) can be captured as a mix of the two requests. The bench does not
  reach that window;
- the stalled-request scenario covers a write to `PICK_THRESHOLD` and a complete write to
  `COMMAND` (seen through the outputs, not a register read); the STATUS clear variant has no run;
- the late-acknowledge and late-take scenarios use a read of `RLS_CFG` or of the map as the
  abandoned access, and reads and writes of `PICK_THRESHOLD` as the next one; a core reset during
  them, and an abandoned access to a snapshot or `COMMAND`, have no run;
- the late-take mend, by reasoning: the core acknowledges an access only if its request was high
  at the take edge and is high when the access finishes, and does not check the request line
  between those edges. A request that falls and a new one that rises in that interval would be
  acknowledged; the ring side cannot raise one there, since it sees the ready line low from two
  ring edges after the take until the access ends, and the bench has no case of it.

## Release

Release 1.2 is the chain of commit a5e1886, signed off on run r31 (`runs/release.rst`): every
stage built by `make signoff` from a fresh clone with an empty build folder, the own checks
passing, `signoff run signoff/pimc.toml --record` `SIGNOFF PASS` in the chain, and on that build,
from a clone of c7b91e5, `signoff run signoff/pimc.toml --release`, whose last line is
`SIGNOFF PASS pimc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`. It left nothing open, and `signoff/pending` is empty. The figures above are
r31's; the commits after a5e1886 change documents, records and pictures only. No ECO or metal
patch on an earlier database was made for this release, so none lies in the tree. What stays
open is the list above, chiefly the thin hold margin at FF (+4.4 ps) and the ECO repair's gap to
the extracted parasitics. Release 1.1, the chain of a3c2bc0 on run r30, is superseded: its RTL
acknowledges a next request raised just after a late take with the word of the dropped access.

The hand-off views are built by `make views` (and by `make signoff`) into `build/pimc/views/`:
`pimc.gds`, `pimc.lef`, `pimc.v`, `pimc_ss.lib`, `pimc_tt.lib`, `pimc_ff.lib`, `pimc.spef`,
`pimc_func.sdc`, `pimc_shift.sdc` and the pin order `pimc_pins.txt`; `make read-views` reads them
against the design. The integration notes (`doc/integration.rst`) give their figures from r31.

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
grown by two rows). Through `.ci/run` with an empty home on a fresh clone of commit a5e1886 it
passed in 13.3 minutes, beside a chain's synthesis and placement. Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement with the scan chains and the split clock gates |
| `make cts` | clock trees, the SRAM clock branch, setup and hold repair |
| `make route` | global routing, setup and hold repair, detailed routing pass by pass (`ROUTE_ITERATIONS` caps the passes, `ROUTE_SECONDS` sets an optional time budget) |
| `make slew-eco` | drivers over the slew limit on their extracted routed wires take the SLVT cell of the same footprint; no wire changes (part of the chain to GDS) |
| `make eco` | repair on the routed parasitics (input buffers, far clock sinks, SLVT swaps within 5% of the slew limit, setup, hold to 10 ps), then the changed nets routed again in a session of their own (`ECO_ROUTE_PASSES`, `ECO_THREADS`); part of the chain to GDS unless `ROUTED=route` |
| `make final gds views` | filled rows, final database, DEF, netlist and SDC; GDS; LEF, Liberty at SS, TT and FF, SPEF, pin order |
| `make signoff` | every stage to GDS and views, through the ECO stage, then the whole sign-off run with `--record` and the own checks side by side; `ROUTED=route` leaves the ECO stage out. The release bars need a run of their own on that build, `signoff run signoff/pimc.toml --release --out build/signoff/release`, since sign-off does not record and apply them in one run |
| `make picture` | the layout picture of the final database |
| `make own-checks` | scan shift, four-state simulation, netlist latency, the metrics script and the views reading, each with its must-fail case, and the stage-times must-fail case |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database; `make check-floorplan-outline-fault` shows it failing on another outline |
| `make read-views` | the hand-off views read against the design, the floorplan and the port budgets (`runs/handoff.rst`), with `read-views-fault` |
| `make netlist-latency` | the twelve bench runs on the final netlist, held to the fixed 16 cycles and the limit of 18, with `netlist-latency-fault` on a netlist one cycle late |
| `make stage-times` | wall time and peak memory of every stage from GNU time |
| `make checksums` | content checksums of every stage's database, for comparing two builds |
| `make model` | the model's self-test, and the vectors regenerated and compared |

Each stage is redone when the digest of its inputs changes (a digest of database bytes, so a
stage after a database equal in content but not in bytes is redone too). Routing changes with the
thread count, and at a fixed count it repeats up to global routing but not in detailed routing
(`runs/closure.rst`, item 3). The command for a clean run is `make signoff THREADS=14
SIGNOFF_JOBS=14 ECO_THREADS=14`, without `ROUTE_SECONDS`, so that routing ends on pass counts.
From an empty build folder r31 took 204 minutes to the views (19 minutes to the clock trees, 112
in the route stage, 62 in the ECO router), and the sign-off run 29 more (r30: 167 and 26); `make
stage-times` lists every stage's time and peak memory. Detailed routing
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
