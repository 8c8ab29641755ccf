Reference model
===============

``model/pimc_model.py`` is a sample-level model of ``pimc`` in plain Python 3 with integer
arithmetic. It implements the rules of the specification and the interface manual: the input
protocol and its status bits, the fill counts, both filter sums with their rounding and
saturation, the NLMS update with the n + 2 rule and fine generations, the RLS update with its
reciprocal, P bound, restarts and coarse generations, the correlator with its windows, delay
line, energies and sweep ends, the delay picker with held scores, ages and the map scores of held
taps after a raw sweep, the register map with snapshots, counters, map readback and
``RING_STATUS.overrun``, and the core reset. It has no
notion of cycles beyond the 8-cycle rule for ``rx_early`` and the outputs lost to a core reset.
The window size is the constant ``CORR_LAGS`` in ``pimc_model.py``, 4 like the RTL default, and
``Pimc(lags=N)`` builds the model for another size.

The arithmetic is available as functions for unit checks: ``filter_sum``, ``residual``,
``nlms_update``, ``rls_update``, ``reciprocal``, ``energy`` and ``pick``. A self-test of them
runs with::

    python3 model/pimc_model.py test

Rules settled in the model
--------------------------

The specification leaves a few points open, and the model settles them as follows.

* A write to ``CORR_WINDOW``, ``CORR_SPAN`` or ``CORR_SHIFT`` restarts the sweeps even when it
  leaves the value unchanged, and a write to ``CTRL`` only when it changes ``corr_source``.
* A coarse tap counts as changed when the delay or term that a sample latches differs from the
  one latched by the previous sample of its branch.
* ``CORR_WINDOW`` clips bits 11:0 of the written word.
* ``PICKS`` counts every load, including one that leaves the tap set as it was. No pick is made
  when ``picker_enable`` is clear at sample ``s_end + 2``.
* A pick uses the span of the sweep that it follows, and a sweep restart does not cancel it.
* A ``clear_scores`` that takes effect while a pick waits to be loaded also clears the scores of
  the waiting set.
* An invalid fine position holds lag 0, the own term, score 0, age 0 and a zero coefficient.
  Every position is invalid after a core reset.
* A snapshot holds the tap set, scores and coefficients used by the branch's last sample.
* A basis word whose tag differs from that of the accepted receive sample in the same cycle sets
  both ``rx_no_basis`` and ``basis_no_rx``.
* The map readback latch is one register for both branches. An odd address returns the cross
  half of the latch, whatever lag it names, and the latch is cleared by a core reset.
* The map contents survive a core reset.
* ``RING_STATUS.overrun`` is cleared by a write of one and by a ring reset, but not by a core reset
  or by a request with an unknown command.

Test vectors
------------

``model/make_cases.py`` writes the testbench's vector files, one per run, into
``tests/cases``. The signals are synthesized in the script from fixed seeds: each transmitter's
intermodulation product is a band-limited complex random sequence of about 2,900 (per part)
RMS, and each receive branch carries a few PIM paths of the own or cross term at set lags and
complex gains, plus noise at about -70 dBFS. The files are regenerated bit for bit with::

    python3 model/make_cases.py --out tests/cases

The script checks the scenario of each run as it builds it (for example, that the picker run
keeps all eight converged taps, that a new path replaces only the weakest, and that the raw_pick
run keeps a held tap whose raw map energy has risen above its score), and stops with an
assertion if a run no longer shows what it is meant to. The files are built at the model's
``CORR_LAGS`` and hold only for an RTL with the same default, because the testbench cannot set
the parameter. ``--lags N`` builds the same runs for any other size from 4 to 12. Spans that
stand for a number of windows are set in windows, so the runs keep their length at any size,
except for the full sweep of the span run, which takes 256 / W windows.

Vector format
~~~~~~~~~~~~~

Numbers are hexadecimal without a prefix unless marked decimal. Lines starting with ``#`` are
comments, and the first line of every file says that it is generated.

=================================================== =============================================
Command                                             Meaning
=================================================== =============================================
``sample GAP TAG RX BV BTAG BASIS EXP``             receive sample GAP cycles (decimal) after the
                                                    previous sample's sampling edge, or at the
                                                    first accepting edge for GAP 0 after a reset;
                                                    EXP is ``cancel_data`` 16 cycles later, or
                                                    ``none``
``basis GAP TAG BASIS``                             basis word alone, GAP cycles after the
                                                    previous sample's edge
``idle N``                                          N core cycles (decimal) with nothing presented
``write ADDR DATA``                                 ring write, response 0x82
``read ADDR DATA``                                  ring read, response 0x81 with DATA
``read_either ADDR DATA1 DATA2``                    ring read, either value accepted
``read_tuple ADDR A0 A1 A2 A3 B0 B1 B2 B3``         four ring reads from ADDR up; the four words
                                                    must all equal A0 to A3 or all equal B0 to B3
``forward HOP CMD ADDR DATA``                       packet that must pass unchanged except for the
                                                    hop count of a request
``core_reset OFFSET LOW``                           ``rst_n`` sampled low first OFFSET cycles after
                                                    the last sampling edge, for LOW edges
``ring_reset LOW``                                  ``ring_rst_n`` low for LOW ring cycles
``ring_reset_during KIND ADDR DATA DELAY LOW``      request (``r`` or ``w``), then a ring reset
                                                    DELAY ring cycles after its last byte; no
                                                    response
``core_reset_during KIND ADDR DATA LOW``            request, then a core reset of LOW cycles after
                                                    its last byte; normal or error response
``ring_reset_late K A D P E DL L K2 A2 D2 X R T``   request K (``r`` or ``w``) to A, ``clk``
                                                    stopped (P = 0) or at P ns, ring reset, then
                                                    request K2 to A2, which must be answered
                                                    with X (read) or zero data (write), within
                                                    T ring cycles of its last byte if T > 0
``ring_reset_take A E L K2 A2 D2 X P LEAD``         read of A dropped by a ring reset of L
                                                    cycles before the core takes it; ``clk``
                                                    stopped after E core edges (P = 0) or at P
                                                    ns; request K2 to A2 rises LEAD ps (decimal,
                                                    signed) or more after the take edge C1 + 2,
                                                    answered with X (read) or zero data (write)
``error_read ADDR``, ``error_write ADDR DATA``      request that must get the error response
``unknown CMD ADDR``                                request with an unknown command byte CMD,
                                                    response 0xFF with zero data
``overrun ADDR DATA``                               two reads of ADDR back to back, one response
                                                    0x81 with DATA, ``overrun`` set
``landing COUNT OFFSET ADDR DATA``                  ring write sent while the next COUNT samples
                                                    stream; the last of them is held back until
                                                    the write lands OFFSET cycles (decimal) after
                                                    its sampling edge
``end``                                             end of the run
=================================================== =============================================

Runs and figures
~~~~~~~~~~~~~~~~

The table gives the size of each run and the power of the receive signal and of the final
residual, from the model run made by the command above. Power is in dB relative to a
full-scale complex sample. The residual is averaged over the first 256 outputs and over the
last 1,024 outputs of the run.

============ ======= ========= ======= ============== ==============
Run          Samples File (kB) Receive Residual first Residual last
============ ======= ========= ======= ============== ==============
workload     8,000   402       -23.2   -27.0          -49.0
spacing      3,012   154       -25.0   -26.8          -42.1
tapset       7,515   388       -25.7   -25.4          -26.2
correlator   5,544   281       -26.7   -29.8          -47.3
span         24,008  1,207     -27.1   -28.2          -45.2
picker       36,865  1,857     -25.2   -24.2          -36.9
raw_pick     13,828  693       -27.7   -29.6          -38.5
resets       5,869   300       -27.0   -30.2          -33.4
protocol     5,276   271       -3.4    -27.7          -24.8
rls          7,600   382       -25.3   -27.2          -54.5
registers    2,048   111       -28.0   -30.9          -35.0
powerup      2,270   117       -28.4   -29.3          -31.5
============ ======= ========= ======= ============== ==============

The runs that move the tap sets on purpose cancel less. The tapset run keeps moving the coarse
delays away from the paths, the picker run ends right after a fresh pick with cleared scores,
the resets run restarts from zero coefficients several times, and the protocol run contains
full-scale samples that saturate the residual and the fine coefficients and ends on a span of one
window, which leaves out the path at lag 6 of branch 0.

Not covered
~~~~~~~~~~~

An overrun is made only by a second read that arrives while a core register read is served. A
packet that arrives while a response is being sent is not tried. A write cut short by a ring
reset is made to ``PICK_THRESHOLD`` or ``NLMS_CFG`` and then written again, so that the later
samples do not depend on whether it was performed. The vectors never read a map word that a
window may have written within 200 cycles of a core reset, never write ``PICK_THRESHOLD``
between ``s_end`` and ``s_end + 2``. A snapshot lands under streaming samples only while NLMS and
RLS are off, because the model cannot tell which coefficient commits the landing edge has seen,
with one exception: a snapshot that lands inside the slot of sample ``s_end + 256`` with both
filters on. For it the model gives, for each position that the pick changes, the words of a
snapshot after sample ``s_end + 255`` and after sample ``s_end + 256``, and the bench accepts
either set whole (``read_tuple``); the positions that the pick keeps are not read. That sample
follows a sample of the other branch, so that every bank write of ``s_end + 255`` is done.
