Release runs
============

Run r31
-------

Run r31 builds the block with the RTL of commit a5e1886 (the access sequence acknowledges only a
request that was still high at its take edge and at its finish) from an empty build folder to GDS
and views, at the fixed 280.26 x 140.13 um outline, and runs the whole sign-off. No ECO on an
earlier database was made: the RTL change went through every stage. The change adds two flops
in the core's access sequence and no crossing, so the constraints are those of r30.

The chain is ``make signoff THREADS=14 SIGNOFF_JOBS=14 ECO_THREADS=14 SIGNOFF_ARGS="--record"``
in a fresh clone of a5e1886 with an empty build folder, started at 20:44 UTC. The later commits
(fc6028b and after) change documents, records and pictures only; no stage reads them. The
release sign-off was then run on the same build from a clone of c7b91e5, whose ``build`` link
named that build folder, so that it compared with the record that r31 had written. Nothing else
ran on the machine during the route stage and the ECO router.

Wall time and peak memory from GNU time, at 14 threads:

=============== ========= ============ ==============================================================
Stage           Wall      Peak memory  Result
=============== ========= ============ ==============================================================
synthesis       1.8 min   1.56 GB      107,257 cells (107,030 in r30)
floorplan       0.2 min   0.70 GB      fixed outline
grid            1.1 min   1.24 GB
global place    1.7 min   0.70 GB
placement       3.7 min   1.82 GB      setup +21.9 ps at SS, hold 13.2 / -12.4 ps (SS / FF) before
                                       the tree; placement parasitics
clock trees     10.2 min  2.41 GB      setup -1.5 ps at SS, hold 11.7 / 9.7 ps
route           111.9 min 42.98 GB     global route 23 s, no overflow; setup -26.3 ps before and
                                       +15.1 ps after its repair, 279 hold buffers; detailed route
                                       6,230 s, 0 violations after 6 passes (first pass 26,613
                                       markers); routed: setup +7.7 ps, hold 10.2 / 0.4 ps
ECO repair      6.2 min   3.42 GB      four rounds (below); 1,614 nets routed again, 1,015
                                       scan-enable nets among them
ECO router      62.2 min  41.65 GB     first attempt: 9,569, 1,266, 88, 4 and 0 violations in five
                                       passes; no ``DRT-1231``
slew ECO        1.2 min   2.38 GB      setup +7.6 ps, hold 24.2 / 4.6 ps; no driver over the limit
final, GDS      0.8 min   1.70 GB
views           3.2 min   1.92 GB      Liberty at SS, TT and FF in a session each, pin order
all stages      204.2 min
=============== ========= ============ ==============================================================

Detailed routing took 6,230 s against r30's 4,482 s for the same six passes, on a machine of the
same kind started afresh; its first pass alone took 1,366 s. The cause was not looked into.

The ECO stage's repair loop, judged on the route stage's SPEF after each round::

    round 1: setup SS / hold SS / hold FF 7.7 / 28.3 / 10.0 ps on the resizer's parasitics,
             7.7 / 24.3 / 4.6 ps on the extracted ones, 25 capture pins short of 10.0 ps
    round 2: ... 7.7 / 27.8 / 5.5 ps, extracted 7.7 / 24.3 / 4.6 ps, 25 pins with extra uncertainty
    round 3: ... 7.7 / 24.5 / 0.1 ps, extracted unchanged
    round 4: ... 7.7 / 21.2 / -5.3 ps, extracted unchanged

In rounds 2 to 4 the resizer read the raised uncertainty (its own FF figure falls) and stopped
with ``RSZ-0064`` each time, leaving the extracted figure unchanged, as in r29, so the extracted FF hold stays at 4.6 ps,
25 pins short of the 10 ps target, and sign-off reads +4.4 ps.

Sign-off and own checks:

========================================================= =========================================
Command                                                   Last line
========================================================= =========================================
``signoff run signoff/pimc.toml -j 14 --record``          ``SIGNOFF PASS pimc: 27 passed; not
                                                          applicable: lock, frozen, antenna,
                                                          rebuilt, levels, faults, record``
``signoff run signoff/pimc.toml -j 14 --release``         ``SIGNOFF PASS pimc: 28 passed; not
                                                          applicable: lock, frozen, antenna,
                                                          rebuilt, levels, faults``
========================================================= =========================================

The recording run, in the chain's clone of a5e1886, took 29 minutes and wrote
``runs/signoff.csv``. The release run ran from the clone of c7b91e5 on the same build,
alone on the machine, in 33 minutes; its record check passed 17 of 17 figures.
Lock is not applicable in a clone, which has no ``../shared/lock``. ``signoff/pending`` is empty.

Main figures (recording run):

================================ ==================================================================
Figure                           r31
================================ ==================================================================
setup, SS, ``func``              +7.6 ps, ``u_nlms_update.commit_value[40]_reg`` to
                                 ``u_fine_filter.product_im[108]_reg``
hold, SS / TT / FF               +24.2 / +14.9 / +4.4 ps, scan-in steps
data slew                        0.229 ns at SS (limit 0.25)
clock slew                       28.1 ps at TT (limit 60)
port skew, ``clk``               19.2 ps at SS (limit 47.05)
static drop                      VDD 2.31%, VSS 1.15% (estimates)
power                            62.26 mW at TT, ``workload`` (estimate)
gate-level simulation            24 of 24 (12 runs on each netlist, four starts each)
equivalence                      ``equiv`` 6 of 6 proved; ``rtl`` 7 of 7, 11 of 58,110 points on
                                 random runs of 20,000 cycles
coverage, mutants                99.02% of lines, 97.81% of branches; 28 of 30 and 20 of 20
cells                            107,251 synthesized (sign-off); sign-off ``size`` 1.0108e5
                                 without buffers and ties; 122,112 routed (``make metrics``)
DRC                              clean on 87 of 435 windows
================================ ==================================================================

The own checks of the chain (``build/pimc/logs/own_checks.txt``) all passed: metrics, scan shift
(chains 0 and 1 of 2,381 flops, chains 2 to 7 of 2,380), four-state simulation, netlist latency
(16 cycles in all 12 runs, with the vectors of a5e1886, which later commits do not change), views
reading (``handoff.rst``), and the must-fail case of each, with the stage-times case. ``make ci``
passed through ``.ci/run`` with an empty home on a fresh clone of a5e1886 in 13.3 minutes, while
the chain's synthesis and placement ran beside it.

Run r30
-------

Run r30 builds the block with the RTL of commit a3c2bc0 (the core's ready line for ring requests
after a ring reset, and the snapshot that reads a changed position's coefficient as zero until its
restart write) from an empty build folder to GDS and views, at the fixed 280.26 x 140.13 um
outline, and runs the whole sign-off. No ECO on an earlier database was made: the RTL change
went through every stage.

The chain is ``make signoff THREADS=14 SIGNOFF_JOBS=14 ECO_THREADS=14 SIGNOFF_ARGS="--record"``
in a fresh clone of a3c2bc0 with an empty build folder, started at 05:49 UTC. The later commits
(495bfd4 and after) change the bench, the vectors, documents and records only; no stage reads
them. The release sign-off and the own checks were then run on the same build from a clone of
fc04d9b, whose ``build`` link named that build folder, so that they used the final vectors and
compared with the record that r30 had written.

Wall time and peak memory from GNU time (``make stage-times``), at 14 threads:

=============== ========= ============ ==============================================================
Stage           Wall      Peak memory  Result
=============== ========= ============ ==============================================================
synthesis       2.0 min   1.56 GB      107,030 cells (106,674 in r29)
floorplan       0.2 min   0.70 GB      fixed outline
grid            1.3 min   1.24 GB
global place    1.5 min   0.70 GB
placement       4.1 min   1.82 GB      setup +9.4 ps at SS, hold 13.5 / -12.1 ps (SS / FF) before
                                       the tree; placement parasitics
clock trees     11.1 min  2.42 GB      setup -28.8 ps at SS (``u_input.sample_branch_reg`` to
                                       ``u_coarse_filter.selected_delta[22]_reg``, through three
                                       hold buffers), hold 15.5 / -12.1 ps
route           82.6 min  43.14 GB     global route 30 s; setup -68.0 ps before and +15.0 ps after
                                       its repair, 300 hold buffers; detailed route 4,482 s, 0
                                       violations after 6 passes (first pass 26,213 markers);
                                       routed: setup +18.7 ps, hold 16.2 / 1.9 ps
ECO repair      6.1 min   3.44 GB      four rounds (below); 1,673 nets routed again, the
                                       scan-enable nets among them
ECO router      52.9 min  41.58 GB     first attempt: 9,479, 1,339, 67, 11, 3 and 0 violations in
                                       six passes; no ``DRT-1231``
slew ECO        1.4 min   2.40 GB      setup +19.0 ps, hold 21.3 / 9.1 ps
final, GDS      0.8 min   1.70 GB
views           3.2 min   1.92 GB      Liberty at SS, TT and FF in a session each, pin order
all stages      167.0 min
=============== ========= ============ ==============================================================

The ECO stage's repair loop, judged on the route stage's SPEF after each round::

    round 1: setup SS / hold SS / hold FF 18.7 / 21.7 / 10.0 ps on the resizer's parasitics,
             18.7 / 21.7 / 7.4 ps on the extracted ones, 32 capture pins short of 10.0 ps
    round 2: ... 18.7 / 21.7 / 8.1 ps, extracted 18.7 / 21.7 / 7.4 ps, 32 pins with extra uncertainty
    round 3: ... 18.7 / 21.7 / 5.7 ps, extracted unchanged
    round 4: ... 18.7 / 21.7 / 10.0 ps, extracted 18.7 / 21.7 / 9.4 ps, 1 pin short

The per-pin raise moved the extracted FF hold from 7.4 to 9.4 ps in round 4; one pin stays short
of the 10 ps target, and sign-off reads +9.0 ps.

Sign-off and own checks:

========================================================= =========================================
Command                                                   Last line
========================================================= =========================================
``signoff run signoff/pimc.toml -j 14 --record``          ``SIGNOFF PASS pimc: 27 passed; not
                                                          applicable: lock, frozen, antenna,
                                                          rebuilt, levels, faults, record``
``signoff run signoff/pimc.toml -j 14 --release``         ``SIGNOFF PASS pimc: 28 passed; not
                                                          applicable: lock, frozen, antenna,
                                                          rebuilt, levels, faults``
========================================================= =========================================

The recording run, in the chain's clone of a3c2bc0, took 26 minutes and wrote
``runs/signoff.csv``. The release run ran from the clone of fc04d9b on the same build.
The release run's record check passed 17 of 17 figures. A first release run ended
``SIGNOFF FAIL`` on ``routing`` alone (27 passed): its router was stopped by the memory watchdog
(exit -15), after ``make own-checks`` in the second clone, run with the default thread count,
found the ECO stage's digest changed (``ECO_THREADS`` 8 against 14) and began the ECO stage
again in the shared build folder. That make was stopped before it wrote any database that
sign-off reads (``eco.odb``, ``final.*`` and the views keep their times from the chain), but the
ECO stage's logs and reports in the build folder were overwritten; the figures above were read
before. The release run was then repeated alone and passed.
Lock is not applicable in a clone, which has no ``../shared/lock``. ``signoff/pending`` is empty.

Main figures (recording run):

================================ ==================================================================
Figure                           r30
================================ ==================================================================
setup, SS, ``func``              +19.0 ps, ``u_rls_update.high_b[22]_reg`` to
                                 ``u_rls_update.row_sum[395]_reg``
hold, SS / TT / FF               +21.3 / +15.2 / +9.0 ps, scan-in steps
data slew                        0.232 ns at SS (limit 0.25)
clock slew                       31.7 ps at TT (limit 60)
port skew, ``clk``               30.6 ps at SS (limit 47.05)
static drop                      VDD 2.31%, VSS 1.14% (estimates)
power                            62.41 mW at TT, ``workload`` (estimate)
gate-level simulation            24 of 24 (12 runs on each netlist, four starts each)
equivalence                      ``equiv`` 6 of 6 proved; ``rtl`` 7 of 7, 11 of 58,104 points on
                                 random runs of 20,000 cycles
cells                            107,024 synthesized (sign-off); sign-off ``size`` 1.0088e5
                                 without buffers and ties; 122,677 routed (``make metrics``)
DRC                              clean on 87 of 435 windows
================================ ==================================================================

The own checks of the chain (``build/pimc/logs/own_checks.txt``) all passed: metrics, scan shift
(eight chains of 2,380 flops), four-state simulation, netlist latency (16 cycles in all 12 runs),
views reading (``handoff.rst``), and the must-fail case of each, with the stage-times case.
``python3 scripts/netlist_latency.py`` on the final netlist with the vectors of fc04d9b gave 16
cycles in all 12 runs. ``make ci`` passed through ``.ci/run`` with an empty home on a fresh
clone of f0f9783 in 10.1 minutes.

Run r29
-------

Run r29 builds the block with the three RTL corrections of commit 39bcd77 (the picker's rule on
the raw source, the snapshot of a waiting tap set, and the ring request payload) from an empty
build folder to GDS and views, and runs the whole sign-off with the release bars.

Command and commits
~~~~~~~~~~~~~~~~~~~

The run is ``make signoff THREADS=14 SIGNOFF_JOBS=14 ECO_THREADS=14 SIGNOFF_ARGS="--record
--release"`` in a fresh clone of commit 39bcd77 with an empty build folder, started at 23:55:57 UTC.
During the route stage the clone was fast-forwarded to commit e4237ce. The commits between change
the bench vectors and their generator, the documents, the run records and ``flow/eco.tcl``. No
stage before the ECO stage reads any of them, so every stage through routing was built from the
same inputs as at e4237ce, and the ECO stage and everything after it ran from e4237ce's files.

Stages
~~~~~~

Wall time and peak memory from GNU time (``make stage-times``), at 14 threads:

=============== ========= ============ ==============================================================
Stage           Wall      Peak memory  Result
=============== ========= ============ ==============================================================
synthesis       1.7 min   1.56 GB      106,674 cells (106,178 in r27)
floorplan       0.2 min   0.70 GB      fixed outline, 54.00% on it
grid            1.0 min   1.24 GB
global place    0.7 min   0.69 GB
placement       4.0 min   1.80 GB      setup -23.9 ps at SS on one scan path through a chain of 40
                                       buffers, +17.0 ps on the next; placement parasitics
clock trees     10.6 min  2.39 GB      no far-sink buffer; setup -4.1 ps, hold 10.6 / 9.3 ps (SS /
                                       FF)
route           107.9 min 42.47 GB     global route 23 s, no overflow; setup -38.5 ps before and
                                       +8.6 ps after its repair, hold 15.6 / 10.0 ps; detailed
                                       route 5,965 s, 0 violations after 6 passes (first pass
                                       27,211 markers); routed: setup +1.9 ps, hold 2.8 / 0.7 ps
ECO repair      6.4 min   3.42 GB      hold repair at 337 endpoints; 1,594 nets opened, of which
                                       1,014 scan-enable nets (below)
ECO router      93.0 min  42.09 GB     first attempt: 9,827, 1,298, 121, 8 and 0 violations in
                                       five passes; no ``DRT-1231``; setup +1.5 ps, hold 23.8 / 7.7
                                       ps extracted
slew ECO        2.3 min   2.38 GB      no driver over the limit
final, GDS      1.5 min   1.69 GB
views           6.1 min   1.92 GB      Liberty at SS, TT and FF in a session each, pin order
all stages      235.2 min
=============== ========= ============ ==============================================================

ECO stage
~~~~~~~~~

The repair loop judged its margins on the route stage's SPEF after each round::

    round 1: setup SS / hold SS / hold FF 1.9 / 26.7 / 10.0 ps on the resizer's parasitics,
             1.9 / 23.7 / 7.7 ps on the extracted ones, 26 capture pins short of 10.0 ps
    round 2: ... 1.9 / 25.9 / 8.2 ps on the resizer's parasitics, 1.9 / 23.7 / 7.7 ps extracted
    round 3: ... 1.9 / 25.0 / 6.0 ps, extracted unchanged
    round 4: ... 1.9 / 23.2 / 3.7 ps, extracted unchanged

The first round repaired 337 endpoints. In rounds 2 to 4 the 26 short capture pins carried their
shortfall as extra hold uncertainty (the probe read the clock's own 8.0 ps), and the resizer
found 47 endpoints within its margin, but made no move in any of the three rounds and ended with
``RSZ-0064`` (unable to repair all hold checks within margin). The worst of them are scan-in
pins (``u_coarse_filter.product_re[129]_reg/SI``, ``u_rls_update.u_reciprocal.divisor_three[10]_reg/SI``).
Why the resizer makes no move there was not found. The per-pin raise kept the ECO small (1,594
nets opened, against 6,921 in r28, 1,014 of them the scan-enable nets opened on purpose), but it
did not lift the extracted FF hold above 7.7 ps.

Every scan-enable net was opened with the repaired nets, and the ECO router finished in its
first attempt without a ``DRT-1231`` stop, so the make rule's retry did not run.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The run asked sign-off for ``--record --release`` in one run, which it refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the chain's own sign-off step failed and ``make signoff`` exited with an error after the own
checks. Sign-off was then run twice on the same build, side by side at 6 jobs each, the release
run from a second clone of e4237ce whose ``build`` link named the same build folder, so that its
record check read the committed ``runs/signoff.csv`` of r27 while the other run wrote r29's:

========================================================= =========================================
Command                                                   Last line
========================================================= =========================================
``signoff run signoff/pimc.toml -j 6 --record``           ``SIGNOFF PASS pimc: 27 passed; not
                                                          applicable: lock, frozen, antenna,
                                                          rebuilt, levels, faults, record``
``signoff run signoff/pimc.toml -j 6 --release``          ``SIGNOFF PASS pimc: 28 passed; not
                                                          applicable: lock, frozen, antenna,
                                                          rebuilt, levels, faults``
========================================================= =========================================

The runs took 57 and 56 minutes. The release run's record check passed 17 of 17 figures within 2% of r27's.
Nothing was left open, and ``signoff/pending`` is empty. Lock is not applicable in a clone,
which has no ``../shared/lock``; it passes in the working checkout.

Main figures (recording run):

================================ ==================================================================
Figure                           r29
================================ ==================================================================
setup, SS, ``func``              +1.5 ps, ``u_regs.word_select[74]_reg`` to ``u_regs.read_data[31]_reg``
hold, SS / TT / FF               +23.8 / +14.1 / +8.7 ps, scan-in steps
data slew                        0.229 ns at SS (limit 0.25)
clock slew                       27.2 ps at TT (limit 60)
port skew, ``clk``               16.5 ps at SS (limit 47.05)
static drop                      VDD 2.29%, VSS 1.25% (estimates)
power                            62.24 mW at TT, ``workload`` (estimate)
gate-level simulation            24 of 24 (12 runs on each netlist, four starts each)
equivalence                      ``equiv`` 6 of 6 proved; ``rtl`` 7 of 7, 11 of 58,047 points on
                                 64 random runs of 20,000 cycles
cells                            106,668 synthesized; sign-off ``size`` 1.0056e5 without buffers
                                 and ties; 121,996 routed (``make metrics``)
DRC                              clean on 87 of 435 windows
================================ ==================================================================

The own checks (``build/pimc/logs/own_checks.txt``) all passed: metrics, scan shift (five chains
of 2,378 flops and three of 2,377), four-state simulation (836 samples known), netlist latency
(16 cycles in all 12 runs), views reading (``handoff.rst``), and the must-fail case of each, with
the stage-times case. ``make ci`` passed through ``.ci/run`` with an empty home on a fresh clone
of e4237ce in 19.0 minutes, while the two sign-off runs shared the machine.
