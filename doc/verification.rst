Verification
============

The top-level testbench ``tb/pimc_tb.sv`` drives ``pimc`` at its ports alone and compares every
output with vectors that the reference model writes. It is written from the specification and
the interface manual, without knowledge of the RTL's internals, and it runs unchanged on the RTL
and on the netlists. One run reads one vector file, ``tests/cases/NAME.vec`` for ``+test=NAME``.
``model/make_cases.py`` generates the files from the reference model, so every expected output and
register value is bit exact.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (0.941 ns in sign-off), except where a
``ring_reset_stalled`` command stops it or changes its period. ``ring_clk`` runs at
10 ns, starting 3.217 ns after time zero. That period is not a multiple of the core period, so the
phase between the clocks moves through the whole cycle during a run. At power-up ``rst_n`` is low
for the first eight core edges and ``ring_rst_n`` for the first three ring edges.

Inputs are driven 20% of a period after a rising edge, and outputs are sampled at the falling edge.
A sample holds ``rx_valid`` and ``basis_valid`` for exactly one cycle. Between samples the data and
tag inputs carry pseudo-random values with the valid bits low, so that the block is seen to ignore
them. The ``workload`` run holds them at zero instead, because its activity is used for power.

The bench counts cycles from the first core edge. The sampling edge of a sample is the edge at
which its ``rx_valid`` is captured. A ring packet's edge is the ``ring_clk`` edge that captures or
launches its first byte.

Vector files
~~~~~~~~~~~~

A vector file is text with one command per line and tokens separated by spaces. Numbers are
hexadecimal, except gaps, offsets and cycle counts, which are decimal. Lines that start with ``#``
are comments. Commands run in order, and the output monitor runs alongside them.

========================================== ========================================================
Command                                    Action and check
========================================== ========================================================
``sample GAP TAG RX BV BTAG BASIS EXP``    Present a receive sample GAP cycles after the previous
                                           sample's sampling edge, or at the next edge if other
                                           commands took longer. Its output must leave exactly 16
                                           cycles later with tag TAG and data EXP. ``none`` as EXP
                                           means that no output may come.
``basis GAP TAG BASIS``                    Present a basis word without a receive sample. GAP
                                           counts from the previous sample, and the command does
                                           not move that reference.
``idle N``                                 Present nothing. The next sample comes N cycles or more
                                           after the previous one.
``write ADDR DATA``                        Ring write with hop count 0. The response must be 0x82
                                           with hop count 0, the address and zero data.
``landing COUNT OFFSET ADDR DATA``         Ring write as for ``write``, sent while the next COUNT
                                           sample commands run. It must land OFFSET cycles after
                                           the sampling edge of the last of them, which the bench
                                           holds back as needed, so its GAP is a minimum.
``read ADDR DATA``                         Ring read. The response must be 0x81 with DATA.
``read_either ADDR DATA1 DATA2``           Ring read that may return either value.
``read_tuple ADDR A0 .. A3 B0 .. B3``      Four ring reads, of ADDR to ADDR + 3. The four words
                                           must all equal A0 to A3 or all equal B0 to B3.
``error_read ADDR``                        Ring read that must get 0xC1 with zero data.
``error_write ADDR DATA``                  Ring write that must get 0xC2 with zero data.
``forward HOP CMD ADDR DATA``              A packet for another block, or a response. It must leave
                                           ``ring_out`` byte for byte, launched two ``ring_clk``
                                           edges after each byte was captured, with the hop count
                                           less one for a request. No other packet may follow it.
``core_reset OFFSET LOW``                  ``rst_n`` is first sampled low OFFSET cycles after the
                                           previous sampling edge and stays low for LOW edges. The
                                           command returns at that first low edge.
``ring_reset LOW``                         ``ring_rst_n`` is low for LOW ring edges between
                                           packets.
``ring_reset_during KIND ADDR DATA D LOW`` A read (``r``) or write (``w``) request, with
                                           ``ring_rst_n`` first sampled low D ring edges after the
                                           edge of its last byte. No response may come.
``core_reset_during KIND ADDR DATA LOW``   A request, with ``rst_n`` low for LOW core edges from
                                           the core edge after its last byte. The response may be
                                           the normal or the error one.
``ring_reset_stalled A D P E L A2 D2 N R`` A write of D to A, with ``clk`` stopped (P = 0) once
                                           E of its edges have followed the request edge, or
                                           running at P ns from that write on. ``ring_rst_n`` is
                                           then low
                                           for L ring edges, and a write of D2 to A2 starts at the
                                           second edge after the reset, of which only the first N
                                           bytes are sent. A stopped ``clk`` restarts R ring edges
                                           after that write's first byte. A running one returns to
                                           its period after its next edge. A complete second write
                                           must get the normal response, and otherwise no packet
                                           may come. A must already hold D, because the first
                                           write may be performed once or not at all.
``ring_reset_late K A D P E DL L K2 ...``  Fields K A D P E DL L K2 A2 D2 X R T. A read
                                           (K = ``r``) of A or a write (``w``) of D to
                                           A, with ``clk`` stopped (P = 0) once E of its edges
                                           have followed the request edge, or running at P ns
                                           from before that access. ``ring_rst_n`` is first
                                           sampled low DL ring edges later and stays low for L
                                           edges. The access K2 to A2 (data D2 for a write)
                                           starts at the second edge after the reset, and
                                           ``clk`` restarts, or returns to its period, R ring
                                           edges after its last byte. The second access must get
                                           its own response, 0x81 with X or 0x82 with zero data,
                                           starting at most T ring cycles after its last byte
                                           if T is above 0, and no other packet may come. For
                                           a write, A must already hold D.
``ring_reset_take A E L K2 ...``           Fields A E L K2 A2 D2 X P LEAD. A read of A,
                                           whose request rises at a ring edge; C1
                                           is the first core edge after it, and the core takes
                                           the request at C1 + 2. With P = 0, ``clk`` stops after
                                           E (1 or 2) core edges from the request edge,
                                           ``ring_rst_n`` is low for L ring edges from the next
                                           edge, the access K2 to A2 (data D2 for a write)
                                           starts at the second edge after the reset, and
                                           ``clk`` restarts at its usual period so that C1 + 2
                                           falls LEAD ps (signed) before the ring edge at which
                                           the second request rises. With P above 0, ``clk``
                                           runs at P ns from before the read, and the ring reset
                                           comes after E core edges, delayed so that the second
                                           request rises at the first ring edge at least LEAD ps
                                           after C1 + 2. The second access must get its own
                                           response, 0x81 with X or 0x82 with zero data, and no
                                           other packet may come.
``unknown CMD ADDR``                       A request with command byte CMD, hop count 0 and
                                           all-ones data. The response must be 0xFF with hop
                                           count 0, the address and zero data. CMD must be below
                                           0x80 and neither 0x01 nor 0x02.
``overrun ADDR DATA``                      Two reads of ADDR, the second starting with the ring
                                           edge after the last byte of the first, so that it
                                           arrives while the first is served. Exactly one response
                                           must come, 0x81 with DATA, and no packet may follow it.
``end``                                    End of the file.
========================================== ========================================================

The bench places a ``landing`` by the landing rule of the interface manual (Registers). It
computes the core edge at which each candidate packet would land from the times of its own clock
edges, skips request edges that fall within 0.1 ns of a core edge, and sends the packet at the
first ring edge whose landing leaves the last sample at or after its earliest edge. The samples
before it keep their gaps, so the packet runs under streaming traffic.

After a core reset whose first high edge is k, a sample with GAP 0 is presented at edge k + 2,
the first edge that accepts a transfer. The first sample after power-up counts the same way. The
first request after a ring reset starts at the second edge after the first high edge, and every
other request starts two idle ring cycles after the last byte of the previous response.

Checks
------

The bench fails a run on any of the following, counts them as mismatches and prints the first
twenty with the cycle, the expected and the received values.

* An expected output is missing, late, early or has the wrong tag or data. An output comes where
  none is allowed, or without a sample.
* ``cancel_data`` or ``cancel_tag`` is nonzero while ``cancel_valid`` is low, or an output is
  unknown once the power-up reset has acted.
* ``cancel_valid`` is high in a cycle in which the core is held in reset. The bench mirrors the
  two-flop reset synchronizers, so the core is reset from edge j + 2 to edge k + 1.
* ``ring_out_strobe`` is high while the ring side is held in reset, ``ring_out`` is unknown, or a
  packet on ``ring_out`` ends before its eighth byte outside a ring reset.
* A response is missing after 600 ring cycles, has the wrong command, hop count, address or data,
  or a packet arrives that no command asked for.
* The watchdog fires. It allows the cycles of every sample, gap and idle command in the file plus
  12,000 core cycles for each ring command, and it also ends the run at 1.2 times that time.

The checks on the idle outputs, on reset and on unknown values are immediate assertions in the
output monitors. Every check was seen to fail on a faulty stand-in of the block, except the one on
unknown values. Verilator simulates two states, so that check acts only in a four-state simulator.

Every run ends with a line of counts (samples, outputs compared, ring operations, mismatches) and
then ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

============== ===================================================================================
Run            Content
============== ===================================================================================
``workload``   8,000 alternating samples at one per 8 cycles with five paths per branch, coarse
               taps set, picks and NLMS on; counters, status and snapshots read at the end
``spacing``    both branches' 16th samples in adjacent slots followed by same-branch bursts, fixed
               gaps of 8, 9, 10, 16 and 17, then mixed gaps and burst lengths
``tapset``     coarse delay writes, RLS restarts and snapshots placed at chosen phases of the
               16-sample block and of the picker load, in bursts with gaps of 8 to 17, then
               writes landing under streaming samples with the picker off: branch-0 restarts
               between a block's last sample and the branch's next at gaps of 8, 9 and 10,
               and coarse delay moves landing on a sampling edge, one edge after it and on
               the next one
``correlator`` both windows ending in adjacent slots under back-to-back traffic, same-branch bursts
               with gaps of 9 and 10, a restart by a ``CORR_SHIFT`` write, over a span of three
               windows; map read back
``span``       a full sweep of 256 lags, a span of 7W + 2 lags (30 at W = 4), a span clipped at
               lag 255 and one window of 2,048 samples; map words outside each span read back
``picker``     two sweeps on the raw signal with equal energies and a strong coarse path inside
               the span, held taps over three sweeps on the residual, a new path that replaces
               the weakest tap, a vanished path after aging, a coarse delay moved next to two
               held lags and cleared scores; then, after a core reset, branch-0 snapshots around
               two picks that move taps: one in the pause after sample ``s_end + 255``, one after
               the load, and one landing under streaming samples in the last slot before
               ``s_end + 256`` with NLMS and RLS off; then, after a core reset, with CTRL at
               its reset value, ``CORR_WINDOW`` 256 and ``CORR_SPAN`` 6/6, ten picks that
               release held taps by a coarse delay moved to lag 8, each with a snapshot landing
               0 to 7, 9 or 11 edges after the sampling edge of sample ``s_end + 256``, which
               follows a sample of branch 1, and no sample after it; every changed position must show what sample
               ``s_end + 255`` used or the new pair with a zero coefficient
``raw_pick``   picks on the raw signal at one sample per branch every 16 cycles, run until a
               converged held tap stays on a map energy that has risen above its score, then
               512 samples more of that branch and its fine snapshot
``resets``     each reset alone in mid-traffic, a 5-cycle core reset, a long core reset with
               accesses inside it and its stretch, ring resets during writes and reads, core
               resets during pending accesses, and accesses right after each reset; then, after
               a core reset, ring resets while a write's request waits in the core's
               synchronizer, with ``clk`` stopped after the first or second edge past the request
               edge or running at 250 ns, each followed by a discarded write to
               ``PICK_THRESHOLD``, and a complete write to ``COMMAND`` with ``clk`` restarted
               between its address and data bytes while the coefficients are converged, so that
               an unsent ``rls_restart`` would show; then ring resets after a read that the core
               has taken or is about to take, with ``clk`` stopped after each of edges C1 to
               C1 + 7 or running at 40 or 250 ns, each followed by a read or a write of
               ``PICK_THRESHOLD`` that must get its own result, and a read back of each write;
               and map reads abandoned while the core waits for the map, with ``clk`` at 100 ns,
               whose next read must be answered within a ring-cycle limit one core period short
               of what a ready line rising one edge late would give; then, with
               ``PICK_THRESHOLD`` at 319, reads of map address 0x10F4 (and two of ``RLS_CFG``)
               dropped by a ring reset while the core's synchronizer holds the request, with
               ``clk`` stopped after C1 or C1 + 1 and restarted so that the take edge C1 + 2
               falls 60, 400, 1,000 or 1,800 ps before the next request rises (or 300 ps after
               it), or running at 100 or 250 ns with the next request at the first or second
               ring edge after C1 + 2; each next access, a read or a write of
               ``PICK_THRESHOLD``, must get its own result, and each write is read back
``protocol``   early samples, missing and stray basis words, a tag mismatch, status clearing,
               delays 0 and 255, saturation at full scale
``rls``        convergence, forgetting factors at both ends of the range, a long zero-basis
               interval after a restart, and traffic resuming
``registers``  every register's reset value, field masks and clipping, unmapped addresses,
               forwarded packets, unknown commands, two overruns and their clearing, snapshots
               and map readback pairs
``powerup``    samples from the first accepted edge after power-up against unwritten SRAM
               contents, delays up to 255 and a span at the top of the range
============== ===================================================================================

Review coverage
~~~~~~~~~~~~~~~

=== ============================================================= ===================================
Row Case                                                          Run
=== ============================================================= ===================================
1   RLS update applied from the next block                        ``spacing``
2   NLMS update used by sample n + 1                              ``spacing``
3   tap-set changes during a sample and during updates            ``tapset``
4   correlator delay line shifted during the lag sweep            ``correlator``
5   SRAM power-up contents and the OR-write model                 ``powerup``, ``resets``
6   one-sided resets and the ring-to-core handshake               ``resets``
7   picker churn of converged taps                                ``picker``
8   SRAM-to-multiplier path                                       placed timing reports, not the bench
9   energy conversion when both windows end together              ``correlator``
10  window size that does not divide the span                     ``span``
A1  P growing without limit while the basis is zero               ``rls``
A2  toggles loaded from the other side during a ring reset        ``resets``
A3  a pair loaded twice and taps next to a coarse delay           ``picker``
A4  one new strong tap resetting every fine coefficient           ``picker``
A5  a held tap keeping its score after its path has gone          ``picker``
=== ============================================================= ===================================

Running
-------

Sign-off builds the bench with Verilator (``--binary --timing``) and runs it once for each entry of
``bench.plusargs`` in ``design.json``, from the project's root::

    signoff run signoff/pimc.toml --only design,bench

A single run can be built and started by hand. The overwriting SRAM model and the clock-gate cell
model in ``tb/models/`` stand in for the platform's::

    verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module pimc_tb \
        -Mdir build/tb/obj $(jq -r '.files[]' design.json) tb/models/*.sv tb/pimc_tb.sv
    build/tb/obj/Vpimc_tb +test=resets +period_ns=0.941

The vector files are regenerated with ``python3 model/make_cases.py --out tests/cases``.

Figures
-------

Every run that compares outputs prints ``FIGURE latency_cycles N``, the largest measured distance
from a sampling edge to its output. Every output must have the same distance, 16 cycles. The
``workload`` run also prints ``FIGURE cycles_per_sample X``, the cycles from its first output to
its last divided by the number of outputs less one. It is 8.00 when the samples come back to
back.

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all runs together (``signoff run
signoff/pimc.toml --only coverage``), against a bar of 90% for each. No exclusion is configured.

======== ============== =====
Measure  Covered        Share
======== ============== =====
Lines    1,914 of 1,933 99.0%
Branches 716 of 732     97.8%
======== ============== =====

The points left fall into three groups. The arms of ``pimc_product_pkg`` that end in a ``return``
are taken in every run, but Verilator places their counters after the jump, so they never count. The unused state codes of ``pimc_regs`` and ``pimc_ring_if``, byte position 0 in the
payload case, which ``parse`` excludes, and the hold arm of the divider, whose clock gate opens
only on start, busy or reset, are unreachable by construction. The ring side's ``WAIT_ARM`` state
is reached only after a ring reset with ``clk`` stopped or slow (end of ``resets``), and never
while the core is in reset, so its error arm is not taken. A core that leaves its reset stretch while the request is
still high needs a core reset placed within a few cycles of a handshake edge, and no run places
one there. An access that finishes after its request has fallen is reached only in the stalled-request
and late-take parts of ``resets``.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic (``signoff run
signoff/pimc.toml -j 3 --only bench,mutants``). At commit a5e1886 the bench catches 28 of 30 (two
others proved equivalent) and 20 of 20 (two others set aside: a RAM's idle pins and scan mode).
Two survive, and each was traced through the RTL:

=== ============================================ ==============================================
#   Mutant                                       Why no run catches it
=== ============================================ ==============================================
10  inverted clock on the gate of the ring       The gate's enable, the parsed packet and the
    side's request payload (``u_request_gate``)  input byte come from rising-edge flops and hold
                                                 for the whole cycle, so loading on the falling
                                                 edge stores the same values half a ring cycle
                                                 before the request rises. Not visible in
                                                 zero-delay simulation.
12  ``u_reciprocal.quotient[12]`` stuck at 1 on  The divider's clock gate opens only on start,
    the hold path (``pimc_reciprocal.sv``)       busy or reset, every divide starts from zero
                                                 and shifts in all 26 bits, and the quotient is
                                                 read only after the divide. No input sequence
                                                 shows it. Sign-off did not prove it equivalent.
=== ============================================ ==============================================

Mutant 109 (``sample_branch`` stuck at 1 in the branch-0 clear of ``start_delay``) survived until
the bench could land a ring write between a block's last sample and the branch's next, at most 10
cycles later. The ``landing`` writes of ``tapset`` now catch it. The same writes were run with the
bench's landing rule moved one edge early and one edge late, and both fail ``tapset``, so the rule
holds to the cycle. Mutant 27 of the draw at commit a3c2bc0 (``map_read_acknowledge`` stuck at 0
in the logic of ``u_regs.ready``, which raises the ready line one core edge late after a map
read) survived until ``ring_reset_late`` took a limit on the response time; the map-read
scenarios at the end of ``resets`` now catch it by 10 ring cycles. The numbers of the draw move
when the RTL changes.

Netlists
--------

Sign-off's gate-level check runs every bench run on ``files.synth`` and on the final netlist, from
three random starts and from all ones (``signoff run signoff/pimc.toml -D build=build/r07 --only
gatesim``). On the synthesized netlist of run r07 all 44 runs pass, in 535 s with three threads.
In the whole sign-off runs r20, r25 and r27 (the last two through the ECO stage) both netlists
pass (22 of 22 items), and in r29, r30 and r31, with twelve runs, 24 of 24; ``make netlist-latency``
gives 16 cycles in every run on each final netlist (11 runs before r29, 12 since).

Sign-off's ``equiv`` check proves the final netlist equal to the synthesized one, register by
register (6 of 6 items). Its ``rtl`` check compares the final netlist with the RTL and passes 7 of
7 items, but is not a full proof: in r31, 11 of 58,110 compare points (among them
``u_correlator.square_rows[293]`` and ``u_rls_update.lambda[1:0]``) rest on random runs of
20,000 cycles. Both compare with ``scan_en`` and ``test_mode`` at 0 and leave the ``scan_out``
outputs out. Only the scan shift simulation (``make scan-shift``) exercises those outputs, by
shifting every chain on the final netlist.

``make netlist-latency`` checks the latency on a netlist (``NETLIST``, by default
``$(BUILD_DIR)/final.v``) against the specification's bound of 18 cycles (``LATENCY_LIMIT``).
``scripts/netlist_latency.py`` models every cell from its TT Liberty function without delay, takes
the SRAM model and the ICGx1 model from ``tb/models/`` and gives the ICGx1 model to every other
clock gate under its own name. It builds the bench on the netlist and runs every entry of
``bench.plusargs``. It fails when the build fails, when a run fails or prints no ``FIGURE
latency_cycles`` line, when a figure is above the limit, or when a figure is not the fixed 16
cycles of the specification (``--latency``). ``make netlist-latency-fault`` writes a copy of the
netlist whose cancelled outputs are registered once more (``scripts/late_netlist.py``), so that
they leave one cycle late, and passes only when the check fails on that copy with 17 cycles and
the verdict "not 16 cycles". On r27's final netlist it did: 17 cycles in the ``workload`` run,
exit 1. Before this the must-fail case lowered the limit to 15 cycles on the real netlist.

``make read-views`` reads the hand-off views against the design (``runs/handoff.rst``), and
``make read-views-fault`` passes only when it fails on a LEF with a pin moved to another edge and
an SS model with a setup arc dropped; both ran on r27's views. ``make stage-times-fault`` passes
only when the stage-times report refuses a GNU time report cut off before its figures.

========== ======= ============
Run        Latency Run time (s)
========== ======= ============
workload   16      15
spacing    16      6
tapset     16      22
correlator 16      11
span       16      35
picker     16      18
resets     16      9
protocol   16      14
rls        16      11
registers  16      14
powerup    16      6
========== ======= ============

The table is for the synthesized netlist of run r07, which has no scan chains. The models and
the build take 243 s and the runs, three at a time, 60 s, so the check takes about 5 minutes. A
second call reuses the build, and the fault check then takes 16 s.
