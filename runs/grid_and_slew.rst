Power grid, input buffers and slew
==================================

Run r14 missed three sign-off checks: the static drop on VDD (5.35%), the clock slew at four far
flops (87.9 ps at TT) and the data slew and input buffers (38 pins over 0.25 ns, three inputs on
bare logic). Each cause was read from r14's own reports, the fixes went into the flow, and run
r18 rebuilt the block once with all of them. Run r19 added a last ECO stage for the two pins that
r18 left over the slew limit.

Causes and fixes
----------------

Drop. The drop solver on r14's layout was fed again at five points along each bump's M9 strap
in place of one, and gave the same 5.351%, so the drop is not at the feed points. The M8 and M9
straps, one 1.6 um line a rail every 50 um, carry the current sideways to the SRAM at the north
west corner, and VDD had only two M8 rows, neither over the north SRAMs. The straps are now pairs
of lines 5.6 um apart (M8 and M9 lines may be at most 2 um wide, and pdngen leaves out a third
line between two), and the M8 rows start 4.33 um into the core, so that each rail has three rows
of bump sites. The bump pad lands on the four crossings of its site, which are the feed points
(``doc/integration.rst`` lists the sites). The same grid, put on r14's routed layout in a scratch
session, read 2.28% on VDD and 1.16% on VSS in a sign-off ``ir`` run before the rebuild.

Clock slew. The four ``u_input.sample_basis`` flops sit at the west edge, 120 um from the leaf
buffer of their clock-gate group. After the tree, a leaf whose SS slew passes 60 ps now gives its
flops over 60 um away a BUFx12f of their own. In r18 that found the same leaf::

    far clock sinks: 4 of clknet_1_1_0_u_input.bundle_clk_4, worst slew 126.4 ps

Data slew. The worst pins were behind an inverter of ``test_mode``, which is constant in both
modes, so the resizer never repaired its net (584 ps on eight loads). ``repair_design`` now runs
with ``test_mode``'s case lifted, after placement, after the tree and at global route, where it
found 63 slew misses on routed lengths and inserted 116 buffers. Every input except the two
clocks now meets a BUFx2 at its pin (120 inputs), placed before the first ``repair_design``.

Run r18
-------

``make signoff`` in a fresh clone of commit c57aec3 with an empty build folder
(``THREADS=14 ROUTE_SECONDS=8400 SIGNOFF_JOBS=14``). Two earlier starts of the same clone
stopped in the placement script on Tcl errors in the new input-buffer loop, which commits
8ed7ea8 and c57aec3 fixed; the stages before placement were kept by their digests.

================================ ============== ==============
Figure                           r14            r18
================================ ============== ==============
hold cells after the tree        4,848          4,679
setup at SS, global route        +13.5 ps       +9.9 ps
detailed routing                 7 passes,      6 passes,
                                 6,384 s        7,014 s
setup at SS, sign-off            +8.6 ps        +17.9 ps
hold, sign-off                   +2.2 ps        +5.1 ps
VDD drop                         5.35 %         2.28 %
VSS drop                         1.7 %          1.17 %
clock slew at TT                 87.9 ps        53.2 ps
data slew over 0.25 ns at SS     38 pins        2 pins
inputs on bare logic             3              0
standard cells, routed           121,228        121,308
utilization on the core          59.60 %        59.62 %
SLVT share                       2.07 %         2.83 %
power at TT (estimate)           62.56 mW       62.63 mW
================================ ============== ==============

Global routing had no overflow (M2 51.3%, M3 46.0%). The detailed router went 27,842, 8,048,
390, 15, 1 and 0 violations. Sign-off ended ``SIGNOFF FAIL`` with 24 checks passed. ``ir`` and
``clocks`` failed only because their pending rows had nothing left to excuse. ``electrical`` was
open on two pins of one net at SS::

    fail slew/func/SS: 2 pins over; worst _139304_/B 0.269 ns (at most 0.25), _139303_/Y 0.2671 ns

The driver is a NOR2x1 on a long wire whose slew at global route was under the repair's 15%
margin. The own checks all passed.

Slew ECO, run r19
-----------------

A stage between routing and the final database (``make slew-eco``, ``flow/slew_eco.tcl``) reads
the routed database with its extracted SPEF, takes every driver of a net over the slew limit at
SS to the SLVT cell of the same function and footprint, and stops if any pin stays over. No wire
changes, so nothing is routed again. On r18 it swapped one cell::

    slew eco: _139303_ NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL

With the limit set to 150 ps in a copy of the script, it stopped on a driver that was already
SLVT (``no faster flavour for _110194_``), which is the failure it is there to give.

Run r19 is ``make signoff`` in the same clone at commit b477d36, with the same settings. The
digests kept every stage up to routing from r18, since none of their inputs changed; the slew
ECO, the final database, the GDS and the views were made again, followed by the whole sign-off
run and the own checks.

The sign-off run passed every check::

    SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
    record

The lock comparison has no locked copy beside a clone's folder and is not applicable there; it
passes in the working checkout (``signoff lock``). The other checks that were not applicable have
nothing to judge in this block: nothing is frozen, the kit has no antenna rules, no view is
rebuilt, no macro is a hardened block, and no fault case is listed.

=================================== ============================================================
Check                               Result, run r19
=================================== ============================================================
slack                               setup +17.9 ps at SS, hold +5.1 ps at FF (+20.0 at SS),
                                    both modes
electrical                          worst data slew 0.2484 ns at SS (limit 0.25), no input
                                    without a buffer
clocks                              worst clock slew 53.2 ps at TT (limit 60)
ir                                  VDD 2.28 % (16.0 mV at u_basis_store.u_hist1.u_ram),
                                    VSS 1.17 % (estimates, limit 3)
power                               62.63 mW at TT with each SRAM at 2 mW (estimate)
routing, drc, lvs                   clean; drc on 87 of the die's 435 windows
gatesim, equiv, rtl, crossings      22 of 22, 6 of 6, 7 of 7, 5 of 5
=================================== ============================================================

The worst data slew, 1.6 ps under the limit, is on another pin of the same neighbourhood
(``_139322_/B``); the stage swaps only drivers that are over the limit.

The own checks all passed on r19's final netlist and extracted layout: utilization on the core
59.62%, SLVT 2.83% (3,434 of 121,308 cells), ``clk`` insertion 213.2 to 389.6 ps at SS (mean
357.4), ``ring_clk`` 147.0 to 160.2 ps, accumulate loops +466.6 ps (fine) and +428.2 ps (coarse)
at SS, latency 16 cycles in all 11 netlist runs, scan shift through all eight chains, the
four-state run with 836 known samples, and each must-fail case.

Not checked
-----------

The DRC deck ran on a sample of windows, as sign-off draws them. The SRAM's power, its paths
and the drop rest on its typical-only model and are estimates. The bump sites and their pads are
an assumption that the integration notes state.
