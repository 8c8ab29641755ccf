Closure at the frozen outline
=============================

This record gives, for each closure item, what was measured, the cause found and what was done.
The trials ran on copies of run r27's build folder (commit 918514a) and on r20's (commit 2769fdd),
in scratch folders outside the repository; the clean run that carries the changes is r28, below.

1. Outline fixed
----------------

``flow/floorplan.tcl`` takes the die of 280.26 x 140.13 um and the 3.24 um margin as fixed
figures. It still works out the die that 54% gives on the netlist and reports it beside the
fixed one (``reports/floorplan.txt``: "die from this netlist at 0.54: 280.260 x 140.130 um",
utilization on the fixed outline 54.00 %). Run on r27's synthesized netlist, the stage wrote a
``floorplan.odb`` byte for byte equal to r27's, so nothing after it moved.

``scripts/check_floorplan.tcl`` fails on any die or core other than the fixed ones, to the
database unit, and holds the starting utilization within 2 points of 54%.
``make check-floorplan-outline-fault`` grows the die of a placed database by two rows (281.34 x
140.67 um, still 2:1) and requires the check to fail on the outline; it did, with
``FAIL die 0.000 0.000 281.340 140.670 is not the fixed outline's 0 0 280.26 140.13`` (and the
pins then off the new edge). It runs in ``make ci``.

2. Flow timing against sign-off
-------------------------------

Before (r27), worst slacks in ps:

============================================= ========== ========== ==========
Reading                                       setup SS   hold SS    hold FF
============================================= ========== ========== ==========
ECO repair, in the resizer's session          16.9       21.7       10.0
fresh session, ECO-placed database, route
SPEF (trial)                                  21.7 [1]_  -          7.6
flow's last report (ECO stage after its
routing, and the slew stage)                  16.3       20.2       7.6
sign-off ``slack``                            16.3       20.2       8.0
============================================= ========== ========== ==========

.. [1] the trial's report listed endpoints under 25 ps by path group, so its worst setup is that
   of the ``clk`` group's listed endpoints; the other figures are of the whole design.

The flow's last report and sign-off already agreed within 1 ps (0.4 ps at FF hold). The gap was
between the repair and everything after it. The endpoints that differ were found by reporting
the same paths in the repair session and in a fresh session on the same database and SPEF: the
worst, ``u_nlms_update.regressor_line[110]_reg/D`` at FF, read 10.30 ps in the repair and 7.60
ps fresh, and the only difference along it was the net from ``regressor_line[78]_reg/QN`` to
``_115776_/A``: 1.68 fF in the repair, 1.07 fF (pins alone) fresh. The resizer gives every net
that it touches, trials that it undoes included, its own placement estimate in place of the
extracted parasitics. Its log shows it: 400 endpoints under the 10 ps margin at 5.4 ps, and the
worst rising to 10.0 ps with 13 buffers inserted and most rows changing nothing. Not the cause of
the gap: the ECO routing, which moved single endpoints (``u_input.port_receive[17]_reg/SI`` from
13.9 to 7.6 ps) but left the worst at 7.6 ps, and what the fresh session shares with the repair
session (one SPEF for both corners, the FF Liberty set of STA-1111).

Fix (``flow/eco.tcl``): after each repair the route SPEF is read again and the margins are
judged on the extracted parasitics; where hold falls short, the margin given to the resizer is
raised by the shortfall and the repair is repeated, up to four rounds
(``reports/eco_rounds.txt``). Repeating at the same margin does nothing, since the resizer
re-estimates the same nets before it judges them: in the trial on r27's database round 1 read
10.0 / 7.6 ps (resizer / extracted) at FF and three repeats at 10 ps changed nothing; with the
raised margin, round 2 at 12.4 ps inserted 89 hold buffers and read 12.4 / 10.3 ps.

Margins that the repair stages aim at:

================================ ==================================== ===========================
Stage                            Setup                                Hold
================================ ==================================== ===========================
placement                        25 ps at SS, placement parasitics    -
clock trees                      0 ps, placement parasitics           SS and FF, placement
global route (route stage)       15 ps at SS, global-route parasitics 10 ps at SS and FF
ECO                              0 ps at SS, extracted                10 ps at SS and FF,
                                                                      extracted
================================ ==================================== ===========================

In r28 the loop ran two rounds: round 1 at 10 ps read 10.0 ps at FF in the resizer's view and
5.1 ps extracted; round 2 at 14.9 ps read 14.9 and 9.8 ps, within the 0.5 ps tolerance, and
stopped. The raise is global, so round 2 repaired every endpoint under 14.9 ps in the resizer's
view (3,558 of them): the ECO-placed database holds 3,468 more instances than the routed one
(128,264 against 124,796; about 1.5% more area), where r27's ECO added 13 hold buffers, and the
ECO router had 6,921 nets to route again instead of 658. The resizer's closing line of round 2
("Inserted 6 hold buffers") counts only its last report interval; the instance counts are the
figures. The figures after that change are those of r28, below.

The loop now raises the margin only at the capture pins of the endpoints that fall short, as
extra hold uncertainty on those pins, and every scan-enable net is opened for the ECO router
(commits 7b24ae5 and e4237ce). In r29 (``release.rst``) the first round left 26 capture pins
short of 10 ps on the extracted parasitics (7.7 ps at FF), and in rounds 2 to 4 the resizer made
no move at them (``RSZ-0064``), so the extracted FF hold stayed at 7.7 ps. The ECO opened 1,594
nets, 1,014 of them the scan-enable nets, and the ECO router finished in its first attempt.
The gap between the resizer's 10.0 ps and the extracted 7.7 ps is therefore still open.

3. Repeatable builds
--------------------

Content checksums compare instances (name, master, location, orientation, status), connectivity
and guides; the database files differ in bytes between builds even where the content is the same,
so they are not compared byte for byte. ``make checksums`` (``scripts/stage_checksums.py``) now
writes such checksums for every stage, from DEF sections.

================ =================================================================================
Stage            Between two builds of the same inputs at the same thread counts
================ =================================================================================
synthesis to     byte for byte equal (r20 and r27: ``synth.v``, ``global_place.odb``)
global placement
placement        one cell's orientation differs and nothing else: ``_135304_`` MX in r20, R180 in
                 r27; ``_148122_`` R0 and MY in two repeat runs from r27's global placement;
                 connectivity and every location equal
clock trees      equal in content: two repeat runs from one placement, r20 and r27. The tree
                 stage's legalization puts almost every cell back to its row's orientation
                 (34,000 cells mirrored after placement, 825 after the tree), which also removes
                 the placement's one-cell difference
global route     equal in content, guides included: two repeat runs from one tree database at 14
and its repairs  threads, r20 and r27
detailed route   differs: the first pass left 27,838 markers in r20 and 27,836 in r27 from
                 global-route databases equal in content (27,842 in r18)
================ =================================================================================

``make checksums`` on r20's and r27's build folders (first 16 hex digits of each DEF section's
SHA-256; pins are equal at every stage after the floorplan and left out)::

  stage         components r20   components r27   nets r20         nets r27
  floorplan     c35d6f46353d65d3 c35d6f46353d65d3 8e9dddbcd3247b9e 8e9dddbcd3247b9e
  pdn           c35d6f46353d65d3 c35d6f46353d65d3 8e9dddbcd3247b9e 8e9dddbcd3247b9e
  global_place  bcc33587543b100b bcc33587543b100b 8e9dddbcd3247b9e 8e9dddbcd3247b9e
  place         2b10d03f3f56d243 4575f53047ab6b7a 8e1315ba6c438033 8e1315ba6c438033
  cts           efc1fd0f99f203f7 efc1fd0f99f203f7 00fb1336e3e115b4 00fb1336e3e115b4
  global_route  028d0946970f48d1 028d0946970f48d1 aa0913e5c178edad aa0913e5c178edad
  route         028d0946970f48d1 028d0946970f48d1 b568554881ac5e04 e0146115932ca119
  eco_placed    81de0e0e100ae93a ee110336741a08ef 2230058e7e8e866e b32bd5b54cbfe954

The first stage whose output differs is detailed routing, and its input is equal in content, so
the cause lies in the tool's detailed router, not in the flow's thread counts, time budget, seeds
or file order: every stage's thread count is pinned (8 up to the clock trees, ``THREADS`` after),
and no Tcl dict or file list orders anything that reaches the router differently. The placement's
one-cell difference also lies in a tool step (``optimize_mirroring`` gave the same result in six
fresh sessions on the same input, at 1 and at 8 threads, so the difference comes from the state of
the full stage), and the tree stage removes it. ``ROUTE_SECONDS`` ends the route stage on time, so
the chain that signs off (r28) runs without it and ends on pass counts.

A side finding: the tree stage's legalization undoes the placement's mirroring, so the wire length
that ``optimize_mirroring`` gains at placement is lost after the tree. It is listed, not changed.

4. Memory and time
------------------

r27 (from its logs): detailed routing 113 minutes and 43.9 GB at its peak; the ECO router 73
minutes and 42.4 GB for 658 nets, of which 31 minutes are its first pass over every worker of the
die. Memory of the ECO router at 10% of its first pass, on r27's ECO-placed database:

=============================================== ========= ===============
Setting                                         threads   memory at 10%
=============================================== ========= ===============
as in r27                                       14        17.0 GB (1:16)
``MALLOC_ARENA_MAX=2``                          14        16.6 GB (3:45)
as in r27                                       4         13.9 GB (4:21)
without ``-single_step_dr`` (one plain pass)    14        16.8 GB (1:35)
=============================================== ========= ===============

Before the pass the router holds 4.5 to 5.9 GB; during the first pass it grows with the work done,
to 37 to 40 GB, and stays there. The growth does not follow the thread count, the allocator's
arenas or the stepping mode, so it is data that the router keeps for the die as it routes it. It
was not brought down: the peak stays at 42 to 44 GB of the 47 GB machine, and the memory
watchdog stays the guard (it stops the flow's OpenROAD processes below 2.5 GB available; during
r28's detailed routing the available memory fell to 3 GB, and the watchdog's threshold was
lowered to 1.2 GB for the rest of the run). Every stage's wall time and peak memory are now
written by GNU time (``make stage-times``); r28's are below.

5. Clock trees
--------------

The four ``u_input.sample_basis`` flops at the west edge (bits 0, 7, 21 and 25, at x = 18 um)
were on the leaf of gate clone ``u_input.u_bundle_gate.u_icg_4``, placed at x = 152 um among its
twenty other loads at x = 169 to 188 um. The split cut the gate's 274 loads into three strips of
92 by count; the west cluster held 96, so its last four started the second strip and shared a
group with flops 150 um east. That is a fault of the split, not of the design, so the split was
changed (``flow/clock_gates.tcl``): recursive cuts at the widest gap, at most 24 loads and 60 um
across. On r27's placement: 613 gates instead of 642, farthest load 35.4 um from its gate instead
of 136.4 um, no group with a load over 40 um away (6 before). Trial t1 (placement and clock trees
from r27's global placement): no buffer after the tree; clock-tree stage setup -2.0 ps and hold
14.7 / 2.0 ps at SS / FF on placement parasitics (r27: +0.8, 11.6 / 9.7), both repaired again at
the route stage.

Skew among the registers of each clock, r27 routed (``make metrics`` as it now reports; SS late,
FF early arrivals; each end named in ``reports/metrics.txt``):

====================== ============================================= ==============================
Sinks                  SS                                            FF
====================== ============================================= ==============================
``clk`` flops          330.9 (``u_input.sample_nlms_mu[2]_reg``) to  159.3 to 203.1 ps, skew 43.8
                       389.6 ps (``u_input.sample_basis[7]_reg``),
                       skew 58.7
``clk`` SRAMs          213.4 (``u_corr0``) to 254.5 ps (``u_map0``)  108.8 to 128.9 ps
SRAM lead on the       104.1 to 143.0 ps (planned 60)                44.2 to 65.2 ps
flops within 60 um
``ring_clk`` flops     147.1 to 160.3 ps, skew 13.2                  66.4 to 72.2 ps, skew 5.8
====================== ============================================= ==============================

The 213.4 to 389.6 ps range of r27's README row spans the SRAM pins and the flops together; the
latest flop was one of the four behind the after-tree buffer.

6. Clean run r28
----------------

Run r28 is ``make signoff THREADS=14 SIGNOFF_JOBS=14 ECO_THREADS=14 SIGNOFF_ARGS="--record
--release"`` in a fresh clone of commit ece5eca with an empty build folder, without
``ROUTE_SECONDS``, so that the route stage ends on pass counts. It started at 13:07:39 UTC. It
did not reach sign-off: the ECO router stopped twice on ``DRT-1231``, and the run was stopped at
17:47 UTC in the make rule's second attempt, which had met two more such pins, because a third
attempt, the views and the sign-off run would have taken about three more hours. No figure of the
README comes from r28, and the release run (``signoff run --release``) was not made.

Stage times and peak memory (GNU time, ``make stage-times``):

=============== ========= ============ ==============================================================
Stage           Wall      Peak memory  Result
=============== ========= ============ ==============================================================
synthesis       2.9 min   1.56 GB      same netlist content as r27
floorplan       0.3 min   0.70 GB      fixed outline, 54.00% on it
grid            1.5 min   1.24 GB
global place    1.2 min   0.69 GB
placement       6.0 min   1.80 GB      613 clock gates after the split
clock trees     15.2 min  2.39 GB      no far-sink buffer; setup -2.0 ps, hold 14.7 / 2.0 ps (SS /
                                       FF) on placement parasitics, as in trial t1
route           110.4 min 43.06 GB     global route 40 s, no overflow; setup -25.7 ps before and
                                       +9.7 ps after its repair; detailed route 5,981 s, 0
                                       violations after 7 passes (first pass 27,261 markers;
                                       r27: 27,836 and six passes); routed: setup -3.3 ps, hold
                                       15.0 / 3.9 ps
ECO repair      9.2 min   3.46 GB      round 1 at 10 ps: 5.1 ps extracted at FF; round 2 at 14.9
                                       ps: setup 12.2 ps, hold 32.2 / 9.8 ps extracted; 3,468 new
                                       instances, 6,921 nets opened
ECO router 1    63.0 min  42.79 GB     7,180 violations after the first pass, 2,784 after the
                                       second; stopped in the third on ``DRT-1231`` at
                                       ``u_correlator.g_ring_branch[1].g_ring[0].ring[145]_reg/SE``
ECO router 2    stopped   -            that pin's net (``scan_enable_0235``) opened as well: 7,193
                                       violations after the first pass, 2,759 after the second,
                                       then ``DRT-1231`` at two more scan-enable pins; stopped
=============== ========= ============ ==============================================================

What r28 shows:

- The outline, the clock-gate split and the tree are as the trials gave them, and the route stage
  closes to zero router violations, two passes more than r27 at 14 minutes less.
- The route stage's own peak, 43.06 GB, is the figure of item 4; the ECO router's 42.79 GB too.
- The ECO repair loop reaches its hold margin on the extracted parasitics (9.8 ps at FF), but
  the global margin raise opens ten times the nets of r27, and the ECO router then meets scan
  enable pins without an access point, one after another. The make rule's retry ran for the
  first time in a chain and did what it is written to do (the named pin's net was opened and
  routed from its guide), but each attempt is a full ECO route of about an hour. This chain,
  the one at HEAD, has therefore not been shown to sign off. The next step is a repair that
  raises the margin only at the endpoints that fall short, and a run of the chain.
