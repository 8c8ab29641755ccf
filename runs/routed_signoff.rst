Routed sign-off
===============

Run r14 is the first run that reaches a routed layout. It was made by ``make signoff`` in a fresh
clone of commit b30c8ba with an empty build folder, at 14 threads for routing and 14 sign-off
jobs (``THREADS=14 ROUTE_SECONDS=8400 SIGNOFF_JOBS=14``). Every stage from synthesis to GDS and
the hand-off views ran in that one command, followed by the whole sign-off run and the own
checks side by side.

Hold buffers
------------

Hold repair may now use the HB delay cells, which the sub-x1 dont_use had barred. After the
clock trees it inserted 4,848 hold cells where r11 needed 12,147 buffers, and the block came out
at 120,858 standard cells against 124,318::

    [INFO RSZ-0046] Found 9035 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4848 hold buffers.

Repair at global route
----------------------

Global-route parasitics cost about 27 ps of setup against the tree's estimate, as in r11. The
route stage now repairs setup at SS with a 15 ps margin before its hold repair::

    before repair   setup ss wns -26.1 ps tns -1820.8 ps
    after repair    setup ss wns 13.5 ps tns 0.0 ps   hold ss wns 22.1 ps   hold ff wns 9.8 ps

Global routing had no overflow. M2 carried 51.3% and M3 46.0% of their adjusted capacity, M6
and M7 under 5%.

Detailed routing
----------------

The router is now stepped one pass at a time. Its own first pass is followed by repair passes
that rip up only the nets at a violation, without the two further passes over every net that
the router's default schedule runs (each as long as the first at this size). The stage ended
clean after seven passes in 106 minutes, 40 GB at peak:

====== ============================ ========== ============
Pass   Ripup                        Violations Elapsed (s)
====== ============================ ========== ============
0      every net                    27,597     1,638
1      nets at a violation          8,042      4,414
2      nets at a violation          364        5,936
3      nets at a violation          13         6,205
4      nets at a violation          1          6,230
5      nets at a violation          1          6,256
6      nets at a violation          0          6,384
====== ============================ ========== ============

The first pass left mostly M2 end-of-line keep-out, recheck and short markers (7,260, 5,710 and
1,921 of them). The time budget did not bind. OpenROAD's own timing on the extracted layout gave
setup +8.6 ps at SS and hold +19.9 ps at SS and +3.7 ps at FF.

Sign-off
--------

The whole sign-off run ended ``SIGNOFF FAIL`` after 39 minutes::

    SIGNOFF FAIL pimc (not signed off): 17 passed; failed: routing, power, drc, lvs, corners,
    parasitics, slack; open: ir, clocks, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The seven failed checks fail only because their pending rows had nothing left to excuse. Each
of them passed every item of its own: routing (the router's checker afresh, opens, shorts),
drc on 87 of the die's 435 windows, lvs by tracing the GDS to the cells' pins, parasitics,
corners, slack and power. The lock comparison had no locked copy beside the clean clone's folder
and reported not applicable; it passes in the working checkout.

=================================== ============================================================
Check                               Result
=================================== ============================================================
slack                               setup +8.6 ps, hold +2.2 ps, both modes, every corner
power                               62.56 mW at TT with each SRAM at 2 mW (estimate)
ir                                  VDD 5.35 % (37.5 mV) at u_basis_store.u_hist0.u_ram, limit 3;
                                    VSS passes
clocks                              TT clock slew 87.9 ps, limit 60, on 4 of 18,986 pins
electrical                          38 pins over the 0.25 ns slew limit at SS, worst 0.584 ns on
                                    an INVx1 driving 8 loads; inputs ring_in_strobe, ring_rst_n
                                    and rst_n meet a flop or gate with no buffer
gatesim, equiv, rtl, crossings      pass (22 of 22, 6 of 6, 7 of 7, 5 of 5)
bench, coverage, mutants, design    pass
=================================== ============================================================

The four clock pins are u_input.sample_basis flops at the west edge whose leaf buffer stands
120 um east, beside the other six flops of the same clock-gate group. The drop gathers at the
west and north edges: the ten VDD sites of the assumed bump lattice lie 30 to 50 um from them,
against 18 VSS sites. Even the middle of the block reads 8 to 10 mV, so the drop is mostly the
spread along the M8 and M9 straps.

Own checks
----------

All eight passed on this run's final netlist and extracted layout: utilization on the core
59.60%, SLVT 2.07% (2,510 of 121,228 cells), ``clk`` insertion 207.6 to 380.2 ps at SS (mean
356.0), ``ring_clk`` 145.8 to 158.8 ps, accumulate loops +471.6 ps (fine) and +442.2 ps
(coarse) at SS, latency 16 cycles in all 11 netlist runs, scan shift through all eight chains,
the four-state run with 836 known samples, and each must-fail case.

Not checked
-----------

The DRC deck ran on a sample of windows, as sign-off draws them. The SRAM's power and its paths
rest on its typical-only model and are estimates.

ECO on the routed database, runs r15 and r16
--------------------------------------------

The ECO stage was run twice on the routed database of r14 (commits 29a6749 and a36ec65), to
repair the clock and electrical misses. Its repair part worked both times on the extracted
parasitics::

    eco: buffer at input ring_in_strobe      (and ring_rst_n, rst_n, test_mode)
    eco: 4 sinks of clknet_1_1_0_u_input.bundle_clk_4 behind clock_far_111611
    [INFO RSZ-0034] Found 96 slew violations.
    [INFO RSZ-0038] Inserted 168 buffers in 83 nets.
    eco: _101237_ INVx1_ASAP7_75t_R to INVx6_ASAP7_75t_R
    eco: _183657_ BUFx2_ASAP7_75t_L to BUFx10_ASAP7_75t_L
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: 1440 nets to route again

The router did not finish either time. In r15 the repair and the router shared one session,
which the kernel stopped at 49 GB (out of memory) while the router read its guides. In r16 the
router ran in a session of its own at 14 threads, reached the machine's 47 GB in its first pass
and stopped with a segmentation fault. The main route of r14 peaked at 40 GB at the same thread
count, so the incremental pass on a routed database takes more. The stage now routes at
``ECO_THREADS`` (6 by default) and stands outside the chain to GDS, so that ``make signoff``
builds what r14 built. No ECO database has reached sign-off.

Run r17 started the router again on the repaired database of r16 at 6 threads (commit 5272739).
Memory stayed at about 43 GB, so the thread count is not what fills it. After 42 minutes its
first pass, which should only route the 1,440 opened nets, stood at 70% with 2,358,247 markers::

    Completing 70% with 2358247 violations.
    elapsed time = 00:42:22, memory = 43677.59 (MB).

The run was stopped there. Its router assigned tracks to as many wires as the main route does
(534,804 vertical and 387,395 horizontal, against 534,620 and 387,219 in r20), which first read
as a router that routes every net again. Run r21 shows that it is not. It opened the unchanged
routed database of r20 in a fresh session and ran the same first pass (``drt::step_dr 7 0 3 8 0
8 0.95 3 true`` after ``detailed_route -single_step_dr``, 14 threads)::

    [INFO DRT-0157] Number of guides:     1167109
    [INFO DRT-0184] Done with 534620 vertical wires in 10 frboxes and 387219 horizontal wires ...
    Completing 70% with 1437 violations.
    probe: pass 0 on the routed database, violations 2176 elapsed 1901 s

Track assignment covers every guide in any session, and a fresh router keeps the routed wires,
with about two thousand markers of its own. The 2,358,247 markers of r17 at 70% therefore come
from the repaired database. The likely cause is again the legalisation in the repair session,
which can move cells and place new buffers under the kept wires of nets that the ECO does not
open. That was not checked further, and no fix has been run. The ECO stays open.

ECO stage on the routed database of r20, runs r22 and r23
---------------------------------------------------------

Two changes were made to the stage after r21. The repair session now locks every cell that keeps
its master while the new and resized cells are legalized (commit 991980d). Run r22 (``make eco``
in the clone of r20, ``ECO_THREADS=14``) repaired as before and held all other cells in place::

    [INFO RSZ-0038] Inserted 76 buffers in 37 nets.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 121309 cells held in place
    eco: 120 nets to route again

Its router session then grew to 44.7 GB while it built its guide query, before any routing, and
was stopped to keep the machine up. The database that the repair session had written was 248 MB
against 184 MB for ``route.odb``, because that session had extracted parasitics before writing
it. The route stage already writes its database ahead of extraction, since extraction drops the
router's patches. The repair session now reads the route stage's SPEF instead (commit a520e13).

In run r23 the written database stayed at 184 MB and the guide query took 2.9 GB. The router
took the markers down pass by pass and then stopped on a pin without access::

    eco route: pass 0 violations 3072
    eco route: pass 1 violations 553
        Completing 70% with 257 violations.
    [ERROR DRT-1231] Pin u_correlator.tree_rows\[20\]_reg/SE does not have access point

Whether that pin's net was among the 120 opened nets was not checked. Sign-off's closing notes
(``signoff help closing``, ASAP7) describe the same stop in ECO routing, on nets that were not
touched, and its cure: the wires of those nets are removed as well and the router is run again.
That was not run, so the ECO stage has still not finished. Its repair part and the first two
router passes now work; the stage ran 61 minutes at 14 threads, with a router peak of 41.9 GB.


ECO stage finished, run r24
---------------------------

Three changes were made to the stage after r23 (commits 1823454 and 74bb6c6).

The repairs now work on the parasitics that the session reads from the route stage's SPEF. The
stage used to call ``estimate_parasitics -placement`` first, which replaces the extracted
parasitics with placement estimates, so the 76 buffers that r22 and r23 inserted answered slews
that the routed wires did not have. Without that call, the hold repair sees the routed delays of
every kept net, and a new net counts without wire until it is routed. The slew repair became a
swap to the SLVT cell of the same footprint for every driver within 5% of the 250 ps limit, done
before the incremental global route, since a trial size-up to another footprint after
``global_route -start_incremental`` crashed in ``odb::dbInst::swapMaster``. Hold is repaired to
10 ps, because hold inside a block read 4 to 6 ps worse at a top in flat timing than in the block
alone (``signoff help closing``).

The kept wires fill the global router's grid, so the incremental global route of the opened nets
ended with overflow (``GRT-0116``) in a trial. The stage now passes ``-allow_congestion`` and
leaves the overflow to the detailed router.

An attempt that stops on ``DRT-1231`` now names its pin in the log, and make starts the router
again from the repaired database with that pin's net opened as well, for up to three attempts.
A trial read of the r23 pin found its net, ``scan_enable_097``, which was not among the opened
nets.

Run r24 was ``make eco THREADS=14 ECO_THREADS=14`` in the clone of r20 at 1823454. The repair
session took three minutes::

    eco: _139303_ NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL
    eco: _139321_ NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL
    eco: _139300_ NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL
    [INFO RSZ-0046] Found 387 endpoints with hold violations.
        final |       0 |       7 |            0 |    +0.1% |  10.002 |   0.000 | ...
    eco: 121310 cells held in place
    eco: 628 nets to route again
    [WARNING GRT-0115] Global routing finished with congestion.

The repair added 314 cells (121,308 to 121,622 standard cells in the metrics of r25). The
resizer's closing line reports seven hold buffers, which does not match its own table, so the
count is taken from the metrics. The router did not meet ``DRT-1231`` and finished in its first
attempt, 66 minutes at 14 threads with a peak of 42.5 GB::

    eco route: pass 0 violations 2651
    eco route: pass 1 violations 370
    eco route: pass 2 violations 15
    eco route: pass 3 violations 0

Whether the changed repair or chance kept the router from the r23 stop is not known, so the
retry is kept.

Hold at FF read 10.0 ps in the repair session after the repair and 7.6 ps on the SPEF extracted
after the ECO route. The difference comes from the repair session, not from the ECO route. A fresh
session that read the repaired database with the route stage's SPEF (SS and FF loaded) read the
same 7.6 ps, on ``regressor_line[78]`` to ``regressor_line[110]``, a flop, an inverter and a flop
with no new cell on them, and on the route stage's database that path reads 7.6 ps too. The
resizer therefore judges some paths on other parasitics than the SPEF that timing reads. A trial
of the repair session that read the SPEF again after the repair and repeated it found 56 FF
endpoints under 10 ps, which the resizer then took to be at 10.002 ps and left alone::

    eco: hold repair round 1, FF hold on the SPEF read again 7.6 ps
    [INFO RSZ-0046] Found 56 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% |  10.002 |   0.000 | ...

That trial was not kept. Sessions with FF alone read the r24 database 6.3 ps at FF on input
ports (``basis_data`` through a hold cell and the input buffer), against 7.6 ps with SS and FF
loaded; sign-off, which times the ports with its own drivers and budgets, reads 8.0 ps.

Sign-off through the ECO stage, run r25
---------------------------------------

``ROUTED=eco`` makes the slew stage, and so the filled database, GDS, views and sign-off, start
from the ECO stage's database and SPEF instead of the route stage's. Run r25 was ``make signoff
THREADS=14 ROUTE_SECONDS=8400 SIGNOFF_JOBS=14 ROUTED=eco ECO_THREADS=14`` in the clone of r20 at
74bb6c6, which rebuilt nothing before the slew stage. The slew stage swapped no driver. The whole
sign-off run ended ``SIGNOFF PASS pimc: 27 passed``, with the same checks not applicable as in
r20, and the eight own checks passed, in 41 minutes. Its ``signoff.csv`` was lost from the clone
before it was copied, so the sign-off run and own checks were repeated on the same build folder
at 9912694 (r25b), which wrote the committed file.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (route stage)
     - r25 (through the ECO stage)
   * - Setup at SS (sign-off)
     - +17.4 ps
     - +16.7 ps
   * - Hold at SS / FF (sign-off)
     - +19.8 / +5.1 ps
     - +20.3 / +8.0 ps
   * - Worst data slew at SS
     - 0.2446 ns
     - 0.2331 ns
   * - Clock slew at TT
     - 53.2 ps
     - 53.2 ps
   * - Static drop VDD / VSS (estimates)
     - 2.28 / 1.17 %
     - 2.28 / 1.17 %
   * - Power at TT (estimate)
     - 62.63 mW
     - 62.63 mW
   * - Standard cells
     - 121,308
     - 121,622
   * - Utilization on the core
     - 59.62 %
     - 59.71 %
   * - Signal nets, all routed, no shorts
     - 121,817
     - 122,131

The worst FF hold path of r25 is the one named above, 8.0 ps in sign-off. The chain through the
ECO stage had not been run from a clean checkout, so ``make signoff`` kept ``ROUTED=route`` as
its default. Run r27 then ran that chain from a clean checkout to ``SIGNOFF PASS``
(``clean_eco.rst``), and ``ROUTED=eco`` became the default.

The router's retry on r24's database, run r26
---------------------------------------------

Run r26 tried the path that a ``DRT-1231`` stop takes. ``flow/eco_route.tcl`` at 26a1573 ran
alone at 14 threads in a scratch build folder on a copy of r24's repaired database, with
``eco_reopen.txt`` holding the pin of r23. The script removed the wires of that pin's net, a
scan-enable net that the repair had not opened, and the router took it with the 628 opened nets
to zero violations in four passes, in 67 minutes with a peak of 42.6 GB::

    eco route: wires of scan_enable_097 removed for u_correlator.tree_rows\[20\]_reg/SE
    eco route: pass 0 violations 2656
    eco route: pass 1 violations 375
    eco route: pass 2 violations 12
    eco route: pass 3 violations 0

The flow's timing after extraction read setup +17.0 ps at SS and hold +20.3 / +7.6 ps at SS and
FF. The session then stopped on its last line, which prints the repair session's summary that
the scratch folder did not hold, so the run counts as routed but not as a stage that finished.
The make rule's loop around the router, which writes that file of pins from a log, was only run
on the log of r23. Sign-off was not run on r26.
