# IVANHOE-PIMC

IVANHOE-PIMC cancels passive intermodulation in the two receive branches of one cross-polarized
antenna pair of a 4T4R FDD radio unit. Both branches share one receive port at 61.44 Msps each,
with two basis terms per sample from the neighboring basis generator. A 4-tap RLS filter at
firmware-set delays removes the strong part of the interference, and an 8-tap sparse NLMS
filter removes the rest at delays that the block finds itself, by correlating the final residual
against both terms over a span of lags. The block is one flat ASAP7 macro, `pimc`, with six
256x64 SRAMs, built for 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

![placed layout, density](runs/pimc_place.png)

The picture is the placement density of run r11 over the 280.26 x 140.13 um outline, with the
basis macros at the west end and the map macros at the east end. No routed layout exists yet.

## Targets and results

The RTL is frozen at commit dd6e339 (`runs/rtl_freeze.rst`). Flow figures come from run r11
(synthesis to placement at commit d0eb554, clock trees and global routing at 8b48eed) and the
whole sign-off run r13 on its unrouted layout (`runs/first_route.rst`); function figures from
sign-off's function checks on the frozen RTL. The block is flat, so sign-off's own timing is the
flat timing. Nothing is signed off: detailed routing has not finished, so no timing check of
sign-off has run on extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, receive in to cancelled out | fixed, at most 18 cycles | 16 cycles on every output of every run | bench, RTL |
| Latency on the netlist | fixed, at most 18 cycles | 16 cycles in all 11 runs | `make netlist-latency`, clock-tree netlist of r11 |
| Throughput | one branch-sample per 8 cycles | 8.00 cycles per sample | bench `workload`, RTL |
| Output bit-exact to the model | every bit | 0 mismatches in 11 runs | bench, RTL |
| Coverage | 90% of lines and of branches | 98.58% and 97.04% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Setup slack at SS | 0 | -26.5 ps, TNS -1.82 ns, global-route parasitics (estimate) | r11, after global routing |
| Accumulate loops at SS | closed, no exception | +445.7 ps fine, +405.5 ps coarse, global-route parasitics (estimate) | r11 |
| Hold at SS and FF | 0 | +17.2 and +9.7 ps, global-route parasitics (estimate) | r11 |
| Scan | eight chains, balanced | 2,374 and seven of 2,373 flops; every chain shifts | r11, `make scan-shift` |
| Control outputs after reset | never unknown | known in all 836 samples | `make four-state`, clock-tree netlist of r11 |
| SLVT share | at most 25% of cells | 2.0% | r11, after the clock trees |
| Starting utilization | 54% | 54% at floorplan, 59.80% after the clock trees | r11 |
| Cells | about 49,000 planned, 98,000 ceiling | 106,184 synthesized, 124,318 after the clock trees | r11 |
| Static IR drop | 3% per rail | not run: needs extracted parasitics | r13 |
| DRC, LVS | clean | not run: no routed GDS | r13 |
| Gate-level simulation | every run, synthesized and final netlist | 22 of 22 pass | sign-off `gatesim`, r13 |
| Equivalence, final to synthesized netlist and to the RTL | proved | 6 of 6, 7 of 7 | sign-off `equiv`, `rtl`, r13 |
| Antennas | clean | nothing to judge: the kit has no antenna rules | r13 |

Figures that rest on the SRAM's typical-only model (the SRAM paths and the SRAM power) are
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
- constraints for the `func` and `shift` modes, and the flow from synthesis through global
  routing: scan chains stitched by location with one lockup latch, clock gates split by location,
  the SRAM clock branch 65 and 47 ps ahead of the flops around the SRAMs, setup and hold repair
  after the tree, global routing with no overflow (run r11);
- the own checks that the requirements name beyond sign-off, each seen to fail once on a broken
  input: scan shift through all eight chains, the four-state simulation and the latency on the
  netlist pass on the clock-tree netlist of run r11;
- in the whole sign-off run r13 on the unrouted layout (verdict `SIGNOFF FAIL`): lock, design,
  bench, coverage, mutants, gatesim, size, equiv, rtl, structure, placement, macros, grid and goals
  pass (`runs/first_route.rst`).

Open, each in `signoff/pending` with its figure:
- detailed routing has not finished. Its first pass takes about 56 minutes at 14 threads and
  40 GB and leaves 27,820 violations (runs r11 and r12); the kinds and places of the violations
  are not known yet. So there is no routed database, GDS or hand-off view, and sign-off's timing,
  routing, drc, lvs, power and drop checks have not run on extracted parasitics;
- setup at SS is -26.5 ps on global-route parasitics (coarse product, correlator rounding), and
  the ECO stage (`flow/eco.tcl`) has not been run;
- the crossings check failed in r13 because its entries named the handshake registers without
  their `_reg` suffix; with the names corrected, a crossings run on the same layout passes 5 of 5,
  but the whole run has not been repeated;
- the timing checks that the early run passes on the placed database (sdc, constrained,
  exceptions) stopped in r13 like the others, since extraction finds no routed net;
- `make signoff` has not been run from a clean checkout: r11 was built stage by stage in one
  build folder, across the commits that the runs table gives;
- `runs/signoff.csv` holds the figures of the unrouted run r13 and has to be recorded again from
  the first routed run;
- hold repair after the tree inserted 12,147 buffers, most of them on the chains' QN to SI steps,
  which `func` mode times too; the HB delay cells, which would take fewer, are barred with the
  other sub-x1 cells;
- the block is about 2.2 times the planned 49,000 cells (124,318 after the clock trees), so the
  outline is larger than the planned 200 x 100 um;
- the FF Liberty set that the flow picks mixes library dates (STA-1111 warnings), not
  investigated;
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
floorplan check on a database broken on purpose. Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement with the scan chains and the split clock gates |
| `make cts` | clock trees, the SRAM clock branch, setup and hold repair |
| `make route` | global routing, hold repair, detailed routing (`ROUTE_ITERATIONS` caps the router's passes) |
| `make final gds views` | filled rows, final database, DEF, netlist and SDC; GDS; LEF, Liberty at SS, TT and FF, SPEF, pin order |
| `make signoff` | every stage to GDS and views, the whole sign-off run with `--record`, and the own checks |
| `make own-checks` | scan shift, four-state simulation, netlist latency and the metrics script, each with its must-fail case |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model` | the model's self-test, and the vectors regenerated and compared |

Each stage is redone when the digest of its inputs changes. Build results go to `build/`, which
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
