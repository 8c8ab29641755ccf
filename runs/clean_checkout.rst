Run r20: make signoff from a clean checkout
============================================

Run r20 is ``make signoff THREADS=14 ROUTE_SECONDS=8400 SIGNOFF_JOBS=14`` in a fresh clone of
commit 2769fdd, with an empty build folder. Every stage was built from the committed files, from
synthesis to the slew ECO, GDS and views, and then the whole sign-off run and the own checks ran
side by side. It took 166 minutes and ended with ``SIGNOFF PASS`` and all eight own checks
passing. The inputs of every stage are those of run r19, whose routing had been kept from run r18
(``grid_and_slew.rst``), so r20 shows that the passing layout is rebuilt by one command.

Stages
------

======================== ========== ==============================================================
Stage                    Finished   Notes
======================== ========== ==============================================================
start                    20:10:48
synthesis                20:13:13   106,178 cells (sign-off ``size``: 1.0618e5)
floorplan, grid          20:14:44
placement                20:19:45   scan chains, split clock gates, input buffers
clock trees              20:30:56
global route             20:39:01   no overflow
detailed route           22:14:49   six passes, 5,734 s
slew ECO                 22:17:41   one driver to SLVT
final, GDS, views        22:22:51   LEF, Liberty at SS, TT and FF, SPEF, netlist, SDC, pin order
own checks               22:48:57   8 of 8 pass
sign-off run             22:57:06   ``SIGNOFF PASS``
======================== ========== ==============================================================

The router's first pass differed from r18's by four markers, and its later passes went their
own way. Routing at the same thread count thus repeated the wire length to within 21 um of
715,737 um, but not the layout exactly::

    r18  route: pass  0 ... violations 27842  elapsed 1958 s
    r18  route: pass  5 ... violations 0  elapsed 7012 s
    r20  route: pass  0 ... violations 27838  elapsed 1482 s
    r20  route: pass  5 ... violations 0  elapsed 5734 s

The slew ECO found the same pin as in r19 and swapped the same cell::

    slew eco: _139303_ NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL
    slew eco: 1 drivers to SLVT

Results
-------

The sign-off run ended::

    SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
    record

The lock comparison is not applicable in a clone, which has no locked copy beside its folder, and
passes in the working checkout (``signoff lock``).

=============================== ====================== ======================
Figure                          Run r19                Run r20
=============================== ====================== ======================
Router violations by pass       27,842, 8,048, 390,    27,838, 8,014, 415,
                                15, 1, 0 (r18)         9, 1, 0
Detailed route time             7,012 s (r18)          5,734 s
Setup slack, worst              +17.9 ps               +17.4 ps
Hold slack at FF and SS         +5.1 ps, +20.0 ps      +5.1 ps, +19.8 ps
Worst data slew at SS           0.2484 ns              0.2446 ns
Worst clock slew at TT          53.2 ps                53.2 ps
IR drop, VDD and VSS            2.28 %, 1.17 %         2.28 %, 1.17 %
Power at TT                     62.63 mW               62.63 mW
Wire length                     715,758 um             715,737 um
Cells, utilization, SLVT        121,308, 59.62 %,      121,308, 59.62 %,
                                2.83 %                 2.83 %
``clk`` insertion at SS         213.2 to 389.6 ps      214.0 to 390.4 ps
Accumulate loops at SS          +466.6, +428.2 ps      +466.9, +428.2 ps
Netlist latency                 16 in 11 runs          16 in 11 runs
=============================== ====================== ======================

The worst setup path is ``u_regs.word_select[80]_reg/QN`` to ``u_regs.read_data[25]_reg/D`` at
SS, and the worst hold path ``u_nlms_update.regressor_line[89]_reg/QN`` to
``u_nlms_update.regressor_line[121]_reg/D`` at FF. The worst data slew is on ``_139322_/B``.
IR drop, power and the SRAM paths rest on the SRAM's typical-only model and are estimates.
``runs/signoff.csv`` holds the figures of this run, and ``runs/pimc_layout.png`` shows its routed
layout.

Not checked
-----------

The DRC deck ran on 87 of the die's 435 windows, as sign-off draws them. Sign-off's ``rtl``
comparison rests 11 of 57,939 compare points on random runs instead of a proof. Mode ``shift`` was
not searched for crossings, as sign-off notes. The ECO stage outside the chain (``make eco``) was
not run.
