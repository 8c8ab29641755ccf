Design review
=============

The plan was reviewed before design work, against the requirements alone, by working concrete
cases through it and recomputing its budgets. Only faults that could be shown with a failing case
were kept. Area, macro sizes and orientations, pin counts and pitch, the SRAM access count per
slot and the 8-cycle throughput were recomputed and held. A second reading of the plan added
rows A1 to A5. Every fix below is in the specification.

The last column names the testbench run (``tests/cases/NAME.vec``, run ``+test=NAME``) or the
flow report that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The 16th sample of a branch arrives at edge 0 and its coarse residual is ready near edge 10,
       while the next sample of the branch can read coarse tap 0 at edge 11. An RLS update takes
       tens of cycles, so it cannot apply from the next block's first sample.
     - serious
     - The update of block j applies from the first sample of block j + 2, at least 136 cycles
       later. One update completes within 60 cycles, two queued within 120.
     - run ``spacing`` (both branches' 16th samples in adjacent slots, then one branch back to
       back), bit for bit
   * - 2
     - With alternating 8-cycle slots, sample n + 1 multiplies tap k at the same deadline that the
       NLMS update of sample n must meet for n + 2. An update that meets it is used one sample
       early, and at gaps of 9 or 10 it is not, so outputs depend on traffic.
     - serious
     - A pending update per branch, committed when sample n + 2 starts, and added on the way to
       the multiplier when it completes later.
     - run ``spacing`` (gaps 8, 9, 10, 16 and 17, same-branch bursts), bit for bit
   * - 3
     - A picker load at edge 8 while sample n still reads fine tap 7 at edge 9 gives that sample a
       mix of old and new lags, and updates of samples n - 1 and n land on taps that were just
       zeroed. A coarse-delay write during an RLS update does the same.
     - serious
     - Each sample latches its tap set at its sampling edge, a change applies at the branch's next
       sampling edge, and updates carry a tap-set generation so that stale ones are dropped.
     - run ``tapset`` (delay writes and restarts between samples of bursts, picker loads)
   * - 4
     - With the same branch at edges 0 and 8, e(n) is ready near edge 13 and its lags take edges 13
       to 20, but sample n + 1's correlator read at edge 15 shifts the delay line, so lags 4 to 7
       pair e(n) with words one sample off.
     - serious
     - A staging word per branch, shifted into the delay line only after the previous residual's
       last lag.
     - run ``correlator`` (same-branch bursts, gaps of 9 and 10), map read back bit for bit
   * - 5
     - The platform's SRAM model starts unknown and ORs each write into the old word, so the first
       delay-0 read returns unknowns and sample 256 reads x(256) OR x(0). After a core reset the
       taps read history that the model no longer has.
     - serious
     - A fill count per branch, cleared by the core reset, makes older taps and lags read zero.
       The project's simulations use an overwriting model of the macro.
     - runs ``powerup`` and ``resets`` (core reset in mid-traffic), bit for bit; gate-level runs
       from random starts
   * - 6
     - A ring reset alone clears the request toggle while the core's copy is 1, so the core makes a
       phantom access. A 5-cycle core reset clears the acknowledge, so a pending read returns 0
       with no error, and a reset after an odd number of accesses replays the last write.
     - serious
     - A four-phase handshake (see A2), the error response for a request pending at a core reset,
       and a core-busy status stretched to 32 core cycles.
     - run ``resets`` (each reset alone during a pending access, the core reset 5 cycles long, an
       access in the first cycle after each reset ends)
   * - 7
     - A PIM path at lag 40 is picked after sweep 1 and converges. In sweep 2 the residual no longer
       correlates with lag 40, so a plain top eight replaces it with noise lags, and sweep 3 finds
       it again.
     - serious
     - Held taps keep their load energy as a score and compete with the new map on it. Firmware
       can clear the scores.
     - run ``picker`` (three sweeps with one path, the tap stays held)
   * - 8
     - At SS, (941 - 28 - 240 - 24 - 32) / 1.05 leaves 588 ps for the selects and the multiplier,
       which need 603 to 747 ps. The SRAM clock pin launches late on a shared leaf, and its 50 ps
       input hold needs delay on 444 pins at FF.
     - serious
     - A read register after the copy and branch selects (latency 16 of 18), and the SRAM clocks
       on their own branch ahead of their flops.
     - placed timing reports of these paths at SS and FF in every run record (``runs/``)
   * - 9
     - With both branches' windows ending together, one squarer needs 8 W cycles, while a branch
       sending back to back accumulates again after 8 (W - 1).
     - moderate
     - Two squarers, one energy per cycle, 4 W cycles for both branches.
     - run ``correlator`` (both windows ending in adjacent slots under back-to-back traffic)
   * - 10
     - At W = 12 a span of 256 needs 21.3 windows, and the 22nd covers lags 252 to 263, whose map
       addresses wrap onto words 0 to 7.
     - moderate
     - The last window of a span is clipped at the span's end.
     - run ``span`` (a span that is not a multiple of W, no map word outside it changes)
   * - A1
     - With the basis zero for 1 ms at m = 8, each RLS update only divides P by lambda, 3,840 times,
       until P saturates and is no longer positive definite. When transmission resumes, the
       reciprocal's denominator can be near zero or negative and the coarse filter diverges.
     - serious
     - The forgetting step is skipped for the whole matrix when any diagonal entry would exceed
       64.0, the quadratic form is clamped at zero and the diagonal at zero.
     - run ``rls`` (a long zero-basis interval, then traffic)
   * - A2
     - With toggles, a ring reset at the edge after the core answered returns the request toggle
       to 0 while the core's is 1, so the core makes a second and a third access. With both resets
       active each toggle copies the other and neither has a defined value.
     - serious
     - A four-phase handshake. A reset drives only its own side's lines low, and the core gives no
       acknowledge once it has seen the request fall. The core also drives a ready line, high
       while its access sequence waits in READY with the request seen low. After a reset the core
       waits for the request to be low, and the ring side raises a request only while it sees the
       ready line high and the acknowledge low. The ring side sees the ready line fall some ring
       edges after a take, so the core acknowledges an access only if its request was still high
       at the take edge (seen two edges later) and is still high when the access finishes. A late
       acknowledge, which the core can still give with ``clk`` stopped or slow to a request that
       fell at a ring reset, so never completes the next access, and a next request that rises
       just after a late take is taken after the late access with its own address and data.
     - run ``resets`` (a ring reset during a pending write, then a read of the register; ring
       resets after a read that the core has taken, with ``clk`` stopped after each edge of the
       access or running at 40 or 250 ns, each followed by a read or write of another register
       that must get its own result; map and register reads dropped by a ring reset before the
       core's late take, with ``clk`` stopped after C1 or C1 + 1 and restarted 60 to 1,800 ps
       before the next request rises, or running at 100 or 250 ns with the next request at the
       first or second ring edge after the take)
   * - A3
     - With the correlator on the raw signal, two sweeps find the same energies for pairs A to H.
       Ranking eight held taps against eight equal map entries keeps A, A, B, B, C, C, D, D. A held
       tap at lag 40 also stays when a coarse delay moves to 41.
     - serious
     - Before ranking, held taps within two samples of a current coarse delay are released, and
       map entries equal to a held pair are left out.
     - run ``picker`` (equal energies over two sweeps, a coarse delay moved next to a held tap)
   * - A4
     - Eight converged taps at lags 10 to 80 and a new strong lag 95: loading the ranked list in
       order moves every pair to a new position, so all eight coefficients restart from zero.
     - moderate
     - A retained pair keeps its position and coefficient. New pairs fill the free positions in
       rank order, and only those start from zero.
     - run ``picker`` (one new strong tap replaces only the weakest)
   * - A5
     - A held tap whose path has gone keeps its original score and blocks a new path at lag 90
       forever. Clearing all scores would also drop the converged taps.
     - moderate
     - At each pick, a held tap that has survived two picks and whose coefficient parts are both
       below ``PICK_THRESHOLD`` loses its score. The other held taps keep theirs.
     - run ``picker`` (an aged tap whose path vanished is replaced)
