Run r27: make signoff through the ECO stage from a clean checkout
=================================================================

Run r27 is ``make signoff THREADS=14 ROUTE_SECONDS=8400 SIGNOFF_JOBS=14 ROUTED=eco
ECO_THREADS=14`` in a fresh clone of commit 918514a, with an empty build folder. Every stage was
built from the committed files: synthesis, floorplan and grid, placement, clock trees, global and
detailed routing, the ECO stage (repair on the routed parasitics and the changed nets routed
again), the slew stage on the ECO database, the filled database, GDS and views, and then the whole
sign-off run and the own checks side by side. It took 271 minutes (06:37:57 to 11:09:08 UTC) and
ended with ``SIGNOFF PASS`` and all eight own checks passing. The run's ``signoff.csv`` is the
committed ``runs/signoff.csv``.

Since this run, ``ROUTED=eco`` is the default of ``make signoff`` and of the chain to GDS; the
commit that makes it the default changes nothing else that a stage reads.

Stages
------

Times are those of each stage's last log line.

======================== ========== ==============================================================
Stage                    Finished   Notes
======================== ========== ==============================================================
start                    06:37:57
synthesis                06:40:23   106,184 cells in the synthesis report (sign-off ``size``:
                                    1.0618e5)
floorplan, grid          06:42:15
placement                06:48:13   scan chains, split clock gates, input buffers
clock trees              06:57:58
global route             not logged no overflow (M2 51.3 %, M3 46.0 % of resources), 919,094 um
                                    of global wire, 24 s
detailed route           09:00:15   six passes, 6,777 s (27,836, 8,033, 384, 17, 3, 0)
ECO repair               09:03:24   3 SLVT swaps, hold repaired to 10 ps in the resizer's view,
                                    658 nets opened
ECO route                10:16:32   four passes (2,737, 419, 7, 0), peak 42.4 GB
slew stage               10:18:24   no driver over the limit, no swap
final, GDS, views        10:22:34   LEF, Liberty at SS, TT and FF, SPEF, netlist, SDC, pin order
own checks               10:56:29   8 of 8 pass
sign-off run             11:09:08   ``SIGNOFF PASS``
======================== ========== ==============================================================

The router's first pass left 27,836 markers, against 27,838 in r20 and 27,842 in r18, so the
routing differs slightly from r20's, as routing at the same thread count did before. The ECO
repair swapped the same three NOR2 drivers as r24 did on r20's database::

    eco: _139303_ NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL
    eco: _139321_ NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL
    eco: _139300_ NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL

The ECO router did not stop on ``DRT-1231``, so the make rule's retry loop was not exercised.

The flow's own timing (``flow/report.tcl`` on extracted parasitics, SS and FF loaded together)
read::

    route stage      setup ss +16.9 ps   hold ss +19.9 ps   hold ff +5.4 ps
    after the ECO    setup ss +16.3 ps   hold ss +20.2 ps   hold ff +7.6 ps

As in r24, the resizer read FF hold at 10.0 ps at the end of its repair, and the fresh reading
of the repaired database gave 7.6 ps (``routed_signoff.rst``).

Results
-------

The sign-off run ended::

    SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
    record

The lock comparison is not applicable in a clone, which has no locked copy beside its folder, and
passes in the working checkout (``signoff lock``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (clean, route stage)
     - r25 (r20's routing through the ECO stage)
     - r27 (clean, through the ECO stage)
   * - Setup at SS (sign-off)
     - +17.4 ps
     - +16.7 ps
     - +16.3 ps
   * - Hold at SS / TT / FF (sign-off)
     - +19.8 / not read / +5.1 ps
     - +20.3 / not read / +8.0 ps
     - +20.2 / +12.6 / +8.0 ps
   * - Worst data slew at SS
     - 0.2446 ns
     - 0.2331 ns
     - 0.233 ns
   * - Clock slew at TT
     - 53.2 ps
     - 53.2 ps
     - 53.2 ps
   * - Static drop VDD / VSS (estimates)
     - 2.28 / 1.17 %
     - 2.28 / 1.17 %
     - 2.28 / 1.17 %
   * - Power at TT (estimate)
     - 62.63 mW
     - 62.63 mW
     - 62.63 mW
   * - Standard cells (``make metrics``)
     - 121,308
     - 121,622
     - 121,637
   * - Utilization on the core
     - 59.62 %
     - 59.71 %
     - 59.71 %
   * - SLVT share
     - 2.83 %
     - 2.83 %
     - 2.82 %
   * - Signal nets, all routed, no shorts
     - 121,817
     - 122,131
     - 122,146
   * - Accumulate loops at SS, fine / coarse
     - +466.9 / +428.2 ps
     - +466.8 / +428.0 ps
     - +466.5 / +428.2 ps
   * - Clock insertion at SS, ``clk``
     - 214.0 to 390.4 ps
     - 213.4 to 389.6 ps
     - 213.4 to 389.6 ps
   * - Clock insertion at SS, ``ring_clk``
     - 147.0 to 160.2 ps
     - 147.1 to 160.4 ps
     - 147.1 to 160.3 ps
   * - Latency on the netlist
     - 16 cycles in 11 runs
     - 16 cycles in 11 runs
     - 16 cycles in 11 runs

Excerpts of the sign-off run (``build/signoff/pimc/report.json``)::

    slack  setup/func/SS   0.016347 ns  u_regs.word_select[80]_reg/QN to u_regs.read_data[25]_reg/D
    slack  hold/func/SS    0.020241 ns  u_nlms_update.regressor_line[15]_reg/QN to
                                        u_correlator.tree_rows[63]_reg/SI
    slack  hold/func/FF    0.008011 ns  u_nlms_update.regressor_line[78]_reg/QN to
                                        u_nlms_update.regressor_line[110]_reg/D
    electrical  slew/func/SS  0 pins over; worst _139290_/A 0.233 ns (at most 0.25)
    clocks  slew/func/TT   53.202 ps (at most 60); 0 of 18986 pins over
    ir     drop/VDD        2.2843 % (at most 3)
    ir     drop/VSS        1.1653 % (at most 3)
    power  total           62.63 mW on the run test=workload, mode func, corner TT
    routing opens          0 of 122146 signal nets open
    figures: wire_length_um=7.1673e+05 cell_area_um2=17636 timed_endpoints=78198

Excerpt of ``make metrics`` (``build/pimc/reports/metrics.txt``)::

    utilization on the core 59.71 % (standard cells 17635.6 um2, SRAMs 4213.4 um2)
    SLVT 3436 of 121637 standard cells, 2.82 % (limit 25.0 %)
    ss clk: 18869 clock pins, insertion 213.4 to 389.6 ps, mean 357.8 ps, spread 176.2 ps
    ss ring_clk: 123 clock pins, insertion 147.1 to 160.3 ps, mean 154.1 ps, spread 13.2 ps
    fine_accumulate setup slack at SS 466.5 ps
    coarse_accumulate setup slack at SS 428.2 ps

The worst FF hold path is the one that r25 also ended on (8.0 ps). The power, drop and SRAM path
figures rest on the SRAM's typical-only model and are estimates. DRC ran on 87 windows, as in r20
and r25 (``build/signoff/pimc/drc/window0`` to ``window86``).

The layout picture ``pimc_layout.png`` is of this run's final database (``make picture``).
