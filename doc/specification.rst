IVANHOE-PIMC specification
==========================

IVANHOE-PIMC cancels passive intermodulation (PIM) in the two receive branches of one
cross-polarized antenna pair. Both branches share one receive port at 61.44 Msps each, and
every receive sample arrives with two basis terms from the neighboring basis generator: the
in-band intermodulation product of the branch's own transmitter (the own term) and that of its
cross-polar partner (the cross term). A 4-tap RLS filter (the coarse stage) removes the strong,
slowly moving part of the interference at delays set by firmware. An 8-tap NLMS filter (the fine
stage) removes what remains at delays that the block finds itself, by correlating the final
residual against both terms over a span of lags and picking the strongest pairs.

The block is one flat ASAP7 macro, ``pimc``, closed at 941 ps (1.0625 GHz) at the SS corner
(0.63 V, 100 C). The ports, registers and ring packets are specified in the interface manual
(``interface.rst``). This document fixes the arithmetic, the timing rules and the physical plan.
The reference model in ``model/`` implements every rule below at the sample level, and the RTL
matches it bit for bit.

Units
-----

================== =====================================================================
Unit               Function
================== =====================================================================
pimc_input         port registers, protocol checks, slot start, sample counters
pimc_basis_store   write pointers, fill counts and read addresses of both basis copies
pimc_coarse_filter 4-tap complex filter sum and coarse residual
pimc_fine_filter   8-tap complex filter sum and final residual
pimc_nlms_update   tap power, power-of-two step, fine coefficient update
pimc_rls_update    gain, P update and coarse coefficient update, once per 16 samples
pimc_reciprocal    the RLS reciprocal (a radix-2 divider)
pimc_correlator    lag delay lines, products, 32 accumulators per branch, energies
pimc_map_store     map SRAMs and their arbiter
pimc_delay_picker  eight strongest lag and term pairs per branch, held-tap scores
pimc_regs          configuration, status and coefficient snapshots (core side)
pimc_ring_if       ring packet parser, forwarder and handshake (ring side)
pimc_output        output registers at the fixed latency
================== =====================================================================

The SRAMs, clock gates and synchronizers stand behind the wrappers ``pimc_sram_256x64``
(around ``fakeram_256x64``), ``pimc_clock_gate`` (an ICG cell) and ``pimc_sync`` (two flops).
The correlator processes ``CORR_LAGS`` lags per window. It is a parameter of ``pimc`` with an
accepted range of 4 to 12, set to come nearest the planned 49,000 cells. The first synthesis of
the full design gave 108,245 cells at 8 lags and 98,421 at 4, so ``CORR_LAGS`` is 4. W stands for
``CORR_LAGS`` below.

Number formats
--------------

All samples and basis terms are complex, 16-bit two's complement for I and for Q, read as
fractions (Q1.15). A sample word holds I in bits 31:16 and Q in bits 15:0. Complex products are
formed at full width, for example ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)`` in 33 bits.

Two rounding operations are used throughout. For an integer x and a shift n of at least 1,

* ``rnd(x, n) = floor((x + 2^(n-1)) / 2^n)``, rounding half up, and ``rnd(x, 0) = x``;
* ``satB(x)`` clips x to the range of a B-bit signed integer.

Coefficients of both filters are 24-bit signed per part (Q2.22). A filter multiplies by the
upper 16 bits of each part (``c16 = floor(c / 2^8)``, Q2.14).

Sample slot and latency
-----------------------

The block accepts one branch-sample every 8 cycles, in any branch order. The pair needs one
every 8.65 cycles on average (1062.5 MHz over 2 x 61.44 Msps), so the slot leaves 7.5% headroom.
The sampling edge of a sample is the rising edge of ``clk`` at which ``rx_valid`` is captured.
Cycles below are counted from that edge.

A receive sample whose sampling edge is less than 8 cycles after that of the last accepted
sample is dropped without an output, and sets the sticky status bit ``rx_early``. After a core
reset there is no previous sample. An accepted
sample whose basis sample is missing (``basis_valid`` low, or ``basis_tag`` different from
``rx_tag``) is processed with both terms zero, which is also its word in the basis history, and
sets ``rx_no_basis``. A basis sample without a receive sample of the same tag in the same cycle
is ignored and sets ``basis_no_rx``. A basis word in the cycle of a dropped sample is ignored
without a status bit, whatever its tag.

Every accepted receive sample gives exactly one output, 16 cycles later: if ``rx_valid`` is
captured at edge t, ``cancel_valid`` is launched high by edge t + 16, for one cycle, with the
sample's final residual on ``cancel_data`` and its branch on ``cancel_tag``. The latency does
not depend on configuration, adaptation or the correlator. The bound is 18 cycles, and two
cycles are kept for fixes that placed timing may call for.

Pipeline
~~~~~~~~

The table gives the cycle of each step, as the edge at which its result is registered.

============= ==============================================================================
Edge          Step
============= ==============================================================================
0             port registers
1             sample bundle and tap set latched, ``hist`` write set up
2             ``hist`` write; coarse taps zeroed on a restart or a delay change
3             ``corr`` write, fine tap 0 read from ``hist``
3 + k         fine tap k read (``hist`` for k = 0 to 6, ``corr`` for k = 7 at edge 10),
              coefficient and pending update selected
4 + k         fine read register, coefficient operand with the NLMS commit
5 + k         fine product as six partial rows (Booth rows and three tree levels)
6 + k         fine accumulate, edges 6 to 13
4 + k         coarse tap k read from ``corr`` (k = 0 to 3)
5 + k         coarse read register, coefficient operand with the RLS commit
6 + k         coarse product as six partial rows
7 + k         coarse accumulate, edges 7 to 10
8, 9          correlator read from ``corr``, word to the correlator
11, 12        coarse sum rounded, coarse residual
13            RLS update started for the last sample of a block
14            fine sum rounded
15            final residual to the output stage and the correlator, NLMS step from the power
16 + k        e times conj(v_k) in carry-save form, then resolved, shifted and rounded
              over edges 17 + k to 19 + k into the pending slot
16            ``cancel_valid`` launched
============= ==============================================================================

The filters' products come from hand-written radix-4 Booth rows and a 6-level 3:2 tree, split
after its third level, and the accumulators (``accumulator_re`` and ``accumulator_im``) are held
in carry-save form with the single carry-propagate add at the rounding stage. The accumulate
loop is one carry-save add, about 315 ps of logic. The port registers at edge 0 carry no logic
in front of them, so the input budgets are spent on wire. They took the place of a spare output
stage, and the latency stays at 16 cycles, two below the bound.

SRAM schedule
~~~~~~~~~~~~~

Each branch has two 256x64 copies of its basis history (``hist`` and ``corr``), written with
the same word. A word holds the own term in bits 63:32 and the cross term in bits 31:0. One
single-port macro cannot give a write and the 12 tap reads of one sample in 8 cycles, but the
two copies together have 16 access cycles per slot and the slot needs 15. Each macro's accesses
for one sample lie within 8 consecutive cycles, so consecutive slots never collide at any
spacing of 8 cycles or more.

======= ===== ====== ======== ======== ======== ======== ========== ====== ======
Copy    2     3      4        5        6        7        8          9      10
======= ===== ====== ======== ======== ======== ======== ========== ====== ======
hist    write fine 0 fine 1   fine 2   fine 3   fine 4   fine 5     fine 6
corr          write  coarse 0 coarse 1 coarse 2 coarse 3 correlator spare  fine 7
======= ===== ====== ======== ======== ======== ======== ========== ====== ======

Tap delays run from 0 to 255 samples. Delay 0 reads the word written earlier in the same slot.
The read data passes the copy and branch selects into one 64-bit read register for each filter,
and only then reaches the term select and the multiplier. Without that register the path needs
603 to 747 ps of logic against 588 ps available (see Clocks and margins).

Fill count
~~~~~~~~~~

The macros power up with unknown contents. Each branch therefore counts the samples written
since the core reset, and a tap or lag whose delay d is not smaller than that count (the current
sample included) reads as zero. For sample i of a branch (i = 0 for the first after reset), the
word at delay d is x(i - d) if d <= i and zero otherwise.

Filters
-------

Each sample i of branch b latches the branch's tap set as it starts: the coarse delays
and terms (D_k, T_k for k = 0 to 3), the fine lags, terms and valid bits (L_k, S_k, V_k for
k = 0 to 7), and the configuration fields that the datapath reads. A change made by a register
write or a picker load takes effect at the branch's next sample. The port registers hold the
sample for one edge, so the configuration and the pending commands are taken at the edge after
the sampling edge, and a write that lands at that edge takes effect at the next sample. The edge
at which a ring write lands follows from the ring edge of its last byte, as the interface manual
gives in its section on registers.

The coarse regressor is ``u_k = term T_k of x(i - D_k)``, and the fine regressor is
``v_k = term S_k of x(i - L_k)``, or zero where ``V_k`` is clear.

Both sums are accumulated exactly and rounded once::

    yc = sat16(rnd(sum over k of c16_k * u_k, 14))      (per part, I and Q)
    yf = sat16(rnd(sum over k of f16_k * v_k, 14))
    coarse residual  r = sat16(rx - yc)
    final residual   e = sat16(r - yf)

where ``c`` are the RLS coefficients and ``f`` the NLMS coefficients in effect for sample i.
The accumulator holds 38 bits per part (33-bit products over 8 taps, with two guard bits).
It may be kept in carry-save form with the single carry-propagate add at the rounding stage.
``cancel_data`` carries e.

NLMS update
-----------

The fine stage adapts on the final residual with a power-of-two normalized step::

    power    p   = sum over k of (v_k.re^2 + v_k.im^2)                 (35 bits, unsigned)
    exponent z   = floor(log2(p))                                      (p > 0)
    shift    s   = max(0, mu + z - 22)
    product  E_k = e * conj(v_k)                                       (33 bits per part)
    update   d_k = sat24(rnd(E_k, s))                                  (per part)

``mu`` is the field ``NLMS_CFG.mu``. No update is formed (every d_k is zero) when p is zero or
``CTRL.nlms_enable`` was clear for sample i.

An update from sample n of a branch applies from sample n + 2 of that branch::

    f(n + 2) = sat24(f(n + 1) + d(n))           (per tap and part)

Sample n + 1 can start before d(n) exists or after it is complete, so d(n) waits in a pending
register of the branch and is committed as sample n + 2 fetches each tap. Where it completes in
the cycle of that fetch, it is taken directly on the way to the multiplier (bypass). Each pending
slot carries a one-bit generation epoch and is used only by a sample of the same generation.
Committing at the fetch rather than at the sampling edge gives the same outputs, and with no
sample in flight the committed coefficients are those that the last sample used. The table shows both cases
for one branch.

========================= ============================= ================================
Event                     Same branch back to back       Same branch 24 cycles apart
========================= ============================= ================================
sample n starts           0                              0
e(n) ready                15                             15
d(n) tap k ready          about 18 + k                   about 18 + k
sample n + 1 starts       8 (uses f(n + 1), not d(n))    24 (d(n) pending)
sample n + 2 starts       16                             48
tap k of n + 2 multiplied 20 + k, d(n) bypassed         52 + k, d(n) committed at 48
========================= ============================= ================================

Tap-set generations
~~~~~~~~~~~~~~~~~~~

Every update carries the generation of the tap set that it was computed on. The fine
generation of a branch changes when a picker load changes the lag, term or valid bit of any
position. d(n) is applied at sample n + 2 only if samples n and n + 2 used the same generation,
and is dropped otherwise. A position whose lag, term or valid bit changes restarts from a zero
coefficient. A retained pair keeps its position and its coefficient.

RLS update
----------

The coarse stage adapts once per 16 samples of a branch, on its own (coarse) residual. The
samples of a branch are counted from its first sample after the core reset, and block j holds
samples 16j to 16j + 15. The update of block j is computed from its last sample,
i = 16j + 15, with regressor u and coarse residual r of that sample, and applies from the first
sample of block j + 2 (sample 16j + 32)::

    c(16j + 32) = sat24(c(16j + 31) + g(j))      (per tap and part)

That sample comes at least 17 slots (136 cycles) later. The updates of both branches can fall
in consecutive slots and are served one after the other, so one update completes within 60
cycles.

State and numbers
~~~~~~~~~~~~~~~~~

The inverse correlation matrix P of each branch is Hermitian, 4 x 4, held as 4 real diagonal
entries and 6 complex entries above the diagonal, each part 32-bit signed with 24 fractional
bits. Its restart value is ``P0 = 16 I`` (diagonal ``2^28``). The forgetting factor is
``lambda = 1 - 2^-m`` with m from ``RLS_CFG.m`` (values below 2 act as 2); as an integer with
24 fractional bits, ``lam = 2^24 - 2^(24 - m)``.

The update of one block, in integers (per part where the value is complex)::

    1  pi_k   = sat32(rnd(sum over l of P_kl * u_l, 15))                 P_lk = conj(P_kl)
    2  q      = max(0, rnd(sum over k of (u_k.re * pi_k.re + u_k.im * pi_k.im), 15))
       alpha  = min(lam + q, 2^40 - 1)
    3  rho    = floor(2^48 / alpha)                                     (pimc_reciprocal)
    4  g_k    = sat32(rnd(pi_k * rho, 24))
    5  Q_kl   = sat32(P_kl - rnd(g_k * conj(pi_l), 24))                 for k <= l
       Q_kk   = max(0, Q_kk)                                            (real part only)
    6  P_kl   = sat32(Q_kl + rnd(Q_kl, m))   if every Q_kk + rnd(Q_kk, m) <= 2^30
       P_kl   = Q_kl                         otherwise
    7  dc_k   = sat24(rnd(conj(g_k) * r, 17))

In step 5 the product ``g_k * conj(pi_l)`` is summed at full width for each part before
rounding. The diagonal keeps only the real part. Step 6 divides by lambda to first order
(``1 + 2^-m``). It is skipped for the whole matrix when any diagonal entry would exceed 64.0
(``2^30``), which bounds P while the basis is zero: with u = 0 the gain is zero and each update
would otherwise only scale P up, by 3.3 million over 1 ms at m = 8, until the matrix saturated
and lost its positive definiteness.

The update is computed with one complex product per cycle: four radix-4 Booth lanes of 32 by
16 bits in two pairs, joined as high and low halves for the 32 by 32 products of steps 4 and 5,
and a radix-4 divider of 13 iterations. The coefficient deltas are ready 50 cycles after the
start, and P is written by cycle 69. When both branches wait, branch 0 is served first, and the
second update is ready at most 118 cycles after its own start. P of a branch is never read
before it is written, because the branch's next update starts at least 128 cycles later.

g(j) in the coefficient rule above is dc from step 7. The cap on alpha never binds, because q
stays below 2^35. No update is computed when
``CTRL.rls_enable`` was clear for sample 16j + 15.

Restarts and generations
~~~~~~~~~~~~~~~~~~~~~~~~

A coarse tap counts as changed when the delay or term latched by a sample differs from the one
latched by the branch's previous sample. A restart (``COMMAND.rls_restart``) and any change of a
coarse delay or term take effect at the
branch's next sampling edge. Both set P to P0 and start a new coarse generation, so pending and
unfinished updates of the branch are dropped, and an update still being computed does not write
P. A restart that comes after the update's deltas are ready but before P is written still leaves
P at P0. A restart sets every coarse coefficient to zero. A delay or term change sets only the changed
taps' coefficients to zero.

Correlator
----------

The correlator measures, for each branch, the correlation of a source signal s with each basis
term over a span of lags. s is the final residual e when ``CTRL.corr_source`` is set, and the
raw receive sample rx otherwise (the reset state, so that the first picks are made before any
cancellation). The span runs from ``CORR_SPAN.start`` over ``CORR_SPAN.length`` lags and is
clipped at lag 255.

A sweep covers the span in windows of W consecutive lags. Window w of a sweep holds the lags
``L0 = start + w W`` up to ``L0 + W - 1``, clipped at the span's end. A window lasts N samples
of the branch, with N from ``CORR_WINDOW`` (256 to 2,048). For sample i of the branch, in window
sample j (0 to N - 1):

1. The word ``x(i - L0)`` (zero by the fill count) is shifted into the branch's delay line, whose
   entry k then holds ``x(i - L0 - k)``.
2. If j >= W - 1, for every lag ``L0 + k`` of the window and each term t,
   ``A[k][t] += s(i) * conj(term t of entry k)``, at full width (44 bits per part).
3. If j = N - 1, the window ends. For each lag of the window, each term's accumulator is
   converted to an energy, ``a = sat16(rnd(A, h))`` per part and ``E = a.re^2 + a.im^2``
   (32 bits), with h from ``CORR_SHIFT``. The map word at address ``L0 + k`` is written with the
   own-term energy in bits 63:32 and the cross-term energy in bits 31:0. The accumulators are
   cleared. Lags past the span's end are neither accumulated nor written.
4. After the last window of the span the sweep is complete and the next sweep starts from the
   span's start. Sample i is then the sweep's last sample, ``s_end``.

The first W - 1 samples of each window refill the delay line and are not accumulated. At
back-to-back traffic that time (8 (W - 1) cycles) is spent converting the previous window's
accumulators into energies with two squarers, one energy per cycle, which takes 4W cycles when
both branches end a window together. A sweep of 256 lags takes ``ceil(256 / W)`` windows, 2.2 ms
at W = 4 and N = 2,048 (1.1 ms at W = 8).

The residual of a sample is ready only after the next sample of the same branch may already
have read its ``corr`` word. That word therefore waits in a staging register of the branch and
is shifted into the delay line only after the previous residual's last lag. One lane handles one
lag and term pair per cycle. There is one lane up to 4 lags, two from 5 to 8 and four above 8,
so a sample's pass takes 8 cycles at most. The window's map writes start about 35 cycles after the
sampling edge of its last sample and end by about cycle 41 at 4 lags (42 when the other branch ended
a window one slot earlier). A pick takes twice the span plus about 20 cycles, 532 cycles for a
256-lag span, and the second of two picks due together ends about 1,140 cycles after its
``s_end``, against at least 2,041 cycles to its load.

A write to ``CORR_WINDOW``, ``CORR_SPAN`` or ``CORR_SHIFT``, even one that leaves the value
unchanged, and a write to ``CTRL`` that changes ``corr_source``, restart the sweeps of both
branches at each branch's next sampling edge: window 0, window sample 0, and cleared
accumulators. Map contents are not cleared by a core reset, but a map word written by a window
that ends within about 200 cycles of a core reset holds no defined value afterwards.

Delay picker
------------

When a sweep of branch b completes with ``CTRL.picker_enable`` set, the picker chooses the
branch's next fine tap set from the sweep's map and the taps that it holds. Each held tap keeps
a score (the score that it was last ranked on, at first its energy in the map) and an age (picks
survived since it was loaded, saturating at 3). A converged tap no longer correlates with the
residual, so a plain top eight of the new map would drop it every other sweep. Held taps
therefore compete with the new map entries on their scores. Cancellation does not change the
raw receive signal, so after a sweep with ``CTRL.corr_source`` clear a held tap inside the span
competes on its energy in the sweep's map instead. A sweep runs on one source throughout,
because a change of ``corr_source`` restarts it, and a later change does not alter the pick.

The pick is evaluated with the state at the sampling edge of sample ``s_end + 2``: the coarse
delays latched by that sample, the held scores and ages, and ``CTRL.picker_enable``. The coefficient magnitudes are those used by sample ``s_end``, compared
with the ``PICK_THRESHOLD`` that sample latched. No pick is made when ``picker_enable`` is clear
at sample ``s_end + 2``. A pick uses the span of the sweep that it follows, and a sweep restart
does not cancel a pick already due.

1. A held tap whose lag lies within two samples of any coarse delay (``|L - D_k| <= 2``, either
   term) is released.
2. After a sweep on the raw receive signal, a held tap whose lag lies in the span takes its
   energy in the sweep's map as its score. Otherwise a held tap of age 2 or more whose
   coefficient is small, with both ``|f16.re|`` and ``|f16.im|`` below ``PICK_THRESHOLD``, has
   its score set to zero, and the other held taps keep theirs.
3. The map entries are every lag of the span with each term, scored by their energy, except
   lags within two samples of a coarse delay and pairs equal to a held tap's lag and term.
4. Held taps and map entries are ranked by score, highest first. Ties go to the held tap, then
   to the lower lag, then to the own term. The first eight are kept (fewer if there are fewer
   candidates).
5. Kept held taps keep their position and coefficient, take the score that they were ranked
   on, and their age grows by one. Held taps that were not kept are released. New pairs fill
   the free positions in rank order, lowest position first, with a zero coefficient, their
   energy as score and age 0. Positions left over are invalid.

The new set takes effect at the sampling edge of sample ``s_end + 256`` of the branch. Before
then the picker has time for both branches' picks and for its map reads to wait behind
correlator writes. If the set differs from the old one in any position's lag, term or valid
bit, the fine generation changes. ``COMMAND.clear_scores`` sets every held score of the branch
to zero at the branch's next sampling edge, so that the next pick is made afresh from the map.
A held tap that step 2 scores from a raw sweep's map is ranked on that energy even after a clear.
A clear that takes effect between samples ``s_end + 3`` and ``s_end + 256`` also clears the scores
of the set waiting to be loaded. An invalid position holds lag 0, the own term, score 0, age 0 and
a zero coefficient, and every position is invalid after a core reset.

Map store
~~~~~~~~~

Each branch's map is one 256x64 macro with three users: the correlator's writes at a window's
end, the picker's reads, and ring readback. The correlator has priority, then the picker, then
the ring. A ring read waits behind the others and returns the word as it stands when granted.
A read of a word that a window is writing returns the whole old word or the whole new word.

Clocks and resets
-----------------

``clk`` runs the datapath and the core-side registers. ``ring_clk`` (100 MHz) runs the ring
parser and forwarder, asynchronous to ``clk``. Register, snapshot and map accesses cross to
``clk`` by a four-phase handshake through ``pimc_sync``. The address, write data and read data
are held stable while the request or acknowledge that qualifies them is high.

Both resets enter through two-flop synchronizers, and every register has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. If edge k is the first edge of a clock that
samples its reset input high, the logic behind it leaves reset after edge k + 1 and accepts its
first transfer at edge k + 2. If edge j is the first that samples the reset input low, the logic
is reset at edge j + 2, and transfers accepted from then on are ignored until the reset ends.

Core reset alone
  The datapath, the fill counts, the coefficients, the picker state and the configuration
  return to their reset values. Samples accepted at edges up to j + 1 whose outputs are due
  after edge j + 1 give no output. The ring answers core accesses with the error response
  while the core is in reset and for 32 core cycles after it (a stretch of at least two ring
  cycles, so that a core reset of a few cycles is still seen). A request pending when the
  core reset asserts is answered with the error response. A write in that request may or may
  not have been performed before the reset, which returns the register to its reset value.

Ring reset alone
  The parser, the forwarder and ``ring_out`` are cleared, and the core runs on. A request in
  flight is abandoned without a response. While ``clk`` is stopped or slow, the core sees the
  request line through its synchronizer as it was before the reset: it can still take the
  abandoned request, and it performs that access whole and once; and it can still finish, and
  acknowledge, an access that it took before the reset. The ring side parses each packet into
  registers of its own and loads the address and write data that the core captures only when it
  raises a request, so a packet parsed after the reset never changes them. It raises the next
  request only while the core's ready line shows the access sequence in ``READY`` with the
  request seen low. It sees the ready line fall up to two ring edges after the core's edge that
  takes a request, so after a late take the next request can rise before the abandoned access
  ends. The core acknowledges an access only if its request was still high at the take edge and
  is still high when the access finishes, so a late access ends without acknowledge, the next
  request is taken after it with its own address and data, and a late acknowledge never answers
  it.

The handshake has one request line (ring to core), and an acknowledge line and a ready line
(core to ring), each crossing through ``pimc_sync``. The ring side raises the request with the
address and data held, the core performs the access once and raises the acknowledge with the
read data held, the ring side takes the data and drops the request, and the core then drops the
acknowledge. The core's ready line is high while its access sequence waits in ``READY`` with the
request seen low, and low from the edge that takes a request until the sequence is back in
``READY``, and during a core reset and its busy stretch. The ring side raises a request only
while it sees the ready line high and the acknowledge low, both read at that ring edge. A reset
drives only its own side's lines low. After a reset the core waits to see the request low before
a new access, and the ring side waits for the ready line high and the acknowledge low. The core
acknowledges an access only if the request line was high at the edge that took it, which the
synchronizer shows at the second edge after the take, and is still seen high when the access
finishes; it gives no acknowledge once it has seen the request fall. With ``clk`` stopped or
slow it can still take, at its next edges, a request that fell at a ring reset. The ring side
sees the ready line fall up to two ring edges after that take, so a next request can rise after
the take edge: the core then sees the request low as it was at the take, ends the late access
without acknowledge in ``READY``, and takes the next request with its own address and data. A
late access whose request was still high at the take and fell at a ring reset afterwards can
still be acknowledged, but the ready line is low until the sequence is back in ``READY``, so no
new request is up and the ring side takes no acknowledge. So no access is
replayed or invented when either side is reset at any point of the handshake, at any ``clk``
period and with ``clk`` stopped after any edge of an access, with one exception. If a ring reset
drops a request that the core's synchronizer has sampled but the core has not yet taken, the core
takes it at its next edges, with the ready line still high. A next request raised within the
request and payload wires' delay before that take edge (at most one core period, by the
constraints) can be captured as a mix of the two requests' address and data.

In ``test_mode`` the reset synchronizers' outputs are held inactive and the SRAM chip enables
are held low.

Test
----

Full scan in eight chains at 100 MHz shift on both clocks (mode ``shift``, ``scan_en`` and
``test_mode`` high). Chains 0 to 6 hold core flops. Chain 7 holds the ring flops and then core
flops after one lockup latch, so that the eight lengths differ by a few flops at most. Every
``pimc_clock_gate`` takes ``scan_en`` on its test enable. No chain ends on a synchronizer's first
stage. ``scan_out`` is tied low in the RTL and driven by the chains after stitching.

Clocks and margins
------------------

The setup uncertainty is 28 ps and the hold uncertainty 8 ps in every mode, with 5% OCV on cells
and nets and 10% on the SRAMs, which have only a typical view.

Without a read register, the SRAM-to-multiplier path at SS would have
(941 - 28 uncertainty - 240 derated SRAM clock-to-output - 24 SDFH setup - 32 late SRAM clock)
/ 1.05 OCV, about 588 ps, for the selects, the wire and the multiplier, which need 603 to 747 ps
at LVT. With the register, the SRAM-to-register path has about 550 ps of slack to spend on wire,
and the register-to-product path about 820 ps for the term select and the multiplier tree.
The accumulate loop (a carry-save add into the accumulator) has no multicycle or false path, and
its slack at SS is reported from the first placement.

An SRAM clock pin loads as much as 54 scan-flop clock pins, so on a shared leaf it would launch
about 30 ps late. The SRAM clock pins therefore have their own branch of the ``clk`` tree, set
to arrive a little before the flops around them. The write paths into the macros have several
hundred ps of slack to absorb the earlier clock, and it eases the 50 ps hold on the 444 macro
inputs.

The tree stage plans the SRAM branch 60 ps ahead of the mean clock of the flops within 60 um of
each SRAM, on placement parasitics. On the routed layout of r31 the lead is 116 to 142 ps at SS
and 53 to 64 ps at FF (``make metrics``): the branch's long wires arrive earlier once routed than
their estimate, while the flops' deeper tree does not move as much. The lead is reported and not
corrected; the SRAM read paths gain what the write paths lose, and both close.

The 130 clock gates of the RTL are cloned by location before the tree is built, so that each
gate sits among the flops that it clocks and its enable path is short. The loads of a gate are
cut in two, recursively, along the longer side of their box, at the widest gap between
neighbours within the middle half and, where possible, at a cut that leaves whole groups of 24 on
one side, until each group has at most 24 loads and is at most 60 um across (width plus height).
An earlier split cut the loads into strips by count alone, and one strip reached across the gap
between the west-edge input flops of ``u_input`` and its flops in the middle of the die: four
``sample_basis`` flops were left 120 to 150 um from their gate's leaf and needed a buffer
inserted after the tree. That buffer was a patch on the split; with the split by gaps the
farthest load on r27's placement is 35 um from its gate, and no buffer is inserted after the
tree. The stage keeps the check for far sinks and reports its count (0).

Floorplan
---------

The outline is a 2:1 rectangle, long side west to east, following the receive chain. At the
first plan's estimate of 49,000 cells of about 0.13 um2 (6,400 um2) and six macros of 16.72 x
42 um (4,210 um2), 54% utilization of standard cells and macros over the core gave a core of
about 200 x 100 um. The synthesized area fixed the real figure: at RTL freeze the netlist's
15,433 um2 of cells, 4,213 um2 of macros and an estimated 137 um2 of taps, over 54%, need a core
of 36,636 um2, which with the 2:1 die and a 3.24 um margin on every side gives 495 rows and a
die of 280.26 x 140.13 um. That outline is now fixed: the floorplan script takes it as given,
still works the derivation out from the netlist and reports both, and the floorplan check fails
on any other die or core.

The four basis macros stand in two columns in the west third, flush with the north and south
core edges. ``hist`` faces east (MY at north, R180 at south) and ``corr`` faces west (R0 at
north, MX at south), so both filters sit in the channel between them, near all four pin
columns. The fakeram pins are all on one edge on M4, so R90 orientations are not used. The map
macros stand at the east end, north and south, facing west toward the correlator and picker.

West pins carry the basis and receive inputs, basis nearest the history macros. East pins carry
the cancelled output. Ring pins are at the north edge, toward the east. The clock pin is at the
middle of the south edge, with the scan and reset pins beside it. Signals use M1 to M7. The
block grid has M1 and M2 rails, M5 and M6 straps over the cells and the macros, and M7 straps,
joined to an M8 and M9 mesh at the chip grid's pitch whose M9 straps are the supply pins. Each
M8 and M9 strap is a pair of 1.6 um lines 5.6 um apart, because those layers allow lines of at
most 2 um, and the M8 rows are placed so that each rail has three rows of bump sites over the
core's height (the sites are listed in the integration notes).

Standard cells are LVT and RVT, with SLVT on at most 25% of the cells.
