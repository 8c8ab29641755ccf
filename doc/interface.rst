IVANHOE-PIMC interface
======================

This manual gives what is seen at the ports of ``pimc`` and through its registers. The arithmetic
and the timing rules behind the values are in the specification (``specification.rst``).

Ports
-----

=================== ===== === ===== ============ =================================================
Port                Width Dir Edge  Clock        Function
=================== ===== === ===== ============ =================================================
``basis_data``      64    in  west  ``clk``      own term (63:32) and cross term (31:0)
``basis_valid``     1     in  west  ``clk``      basis word present
``basis_tag``       1     in  west  ``clk``      branch of the basis word
``rx_data``         32    in  west  ``clk``      receive sample, I (31:16) and Q (15:0)
``rx_valid``        1     in  west  ``clk``      receive sample present
``rx_tag``          1     in  west  ``clk``      branch of the receive sample
``cancel_data``     32    out east  ``clk``      final residual, I (31:16) and Q (15:0)
``cancel_valid``    1     out east  ``clk``      output present, 16 cycles after its input
``cancel_tag``      1     out east  ``clk``      branch of the output
``ring_clk``        1     in  north              ring clock, 100 MHz
``ring_rst_n``      1     in  north              ring reset, active low
``ring_in_data``    8     in  north ``ring_clk`` ring bytes in
``ring_in_strobe``  1     in  north ``ring_clk`` ring byte present
``ring_out_data``   8     out north ``ring_clk`` ring bytes out
``ring_out_strobe`` 1     out north ``ring_clk`` ring byte present
``clk``             1     in  south              core clock, 1.0625 GHz
``rst_n``           1     in  south              core reset, active low
``scan_en``         1     in  south              scan shift enable
``test_mode``       1     in  south              test mode
``scan_in``         8     in  south              scan chain inputs
``scan_out``        8     out south              scan chain outputs
=================== ===== === ===== ============ =================================================

Every sample value is two's complement. All inputs are captured at the rising edge of their
clock, and all outputs are launched from registers on it. The branch tags take the values 0 and
1. The timing of samples, protocol errors and latency is in the specification's section on the
sample slot. ``cancel_data`` and ``cancel_tag`` are zero while ``cancel_valid`` is low.

Input and output budgets
~~~~~~~~~~~~~~~~~~~~~~~~

============================= ============= =====================================
Ports                         Budget        Source or sink
============================= ============= =====================================
``basis_*``                   input 376 ps  adjacent basis generator
``rx_*``                      input 470 ps  digital down-converter across the die
``cancel_*``                  output 424 ps adjacent fronthaul framer
``ring_in_*``, ``ring_out_*`` 4 ns          configuration ring
============================= ============= =====================================

Ring
----

The ring carries bytes with a strobe at 100 MHz. The SoC has two instances on one ring and no
instance-ID pins, so a request addresses a block by hop count. A packet is eight bytes on eight
consecutive strobed cycles, most significant byte first:

==== ==========================================================
Byte Content
==== ==========================================================
0    hop count
1    command
2    address 15:8
3    address 7:0
4-7  data 31:0 (write data, read data, or zero)
==== ==========================================================

======= ============================================================
Command Meaning
======= ============================================================
0x01    read request
0x02    write request
0x81    read response, data is the register value
0x82    write response, data is zero
0xC1    read error response: the core was in reset, data is zero
0xC2    write error response: the core was in reset, data is zero
0xFF    response to an unknown command, data is zero
======= ============================================================

Every packet whose command has bit 7 clear is a request. A request with a nonzero hop count is
forwarded with the hop count less one. A request with a zero hop count is taken by this block and replaced by its response, which carries hop count 0
and the request's address. A response (command bit 7 set) is forwarded unchanged. Forwarded
bytes leave ``ring_out`` exactly two ``ring_clk`` cycles after they arrive. A packet whose strobe
falls before its eighth byte is discarded (a forwarded one is cut short at the same byte).

A response leaves after the access, as a packet of eight consecutive bytes, and never
interleaves with a forwarded packet. The ring controller keeps one request outstanding at a
time. A packet that arrives while a response is being sent, or a request for this block while
its previous request is still being served, is dropped and sets ``RING_STATUS.overrun``.

A read of a core register takes 5 ``ring_clk`` cycles from the edge that captures the request's
last byte to the response's first byte when no other byte arrives in between, and a map read
longer when the map is busy (33 cycles when the map answers after 300 core cycles). Error and
unknown-command responses echo the address and carry zero data. ``ring_out_data`` is zero while ``ring_out_strobe`` is low.

A response starts only at an edge at which no byte arrives and none is passing through, so a
packet that arrives first, forwarded or dropped, delays it. A packet whose first
byte is captured at one of the eight edges after the one that launches a response's first byte
is dropped and sets ``overrun``, even when its strobe falls before its eighth byte. A fragment
of only the hop byte is not forwarded. A second request sets ``overrun`` once its eighth byte has
arrived.

Ring resets
~~~~~~~~~~~

While ``ring_rst_n`` is low (and for two cycles after, through its synchronizer),
``ring_out_strobe`` is low and incoming bytes are ignored. A packet may start at the second
``ring_clk`` edge after the first edge that samples ``ring_rst_n`` high. A request in flight at a
ring reset gets no response, and the access it started in the core is performed at most once.
The next request is raised only while the core shows that it is ready. The core can take the
abandoned request late, with ``clk`` stopped or slow, and the next request can rise just after
that take; the core acknowledges an access only if its request was still up at the take and is
still up when the access finishes, so the next request is answered with its own result however
long ``clk`` was stopped or slow, with the one exception that the specification gives (a next
request raised within the wires' delay before the late take).

While the core is in reset, and for 32 core cycles after, every request to a core register is
answered with the error response. The core performs no access during those 32 cycles, and after
them it waits to see the request line low first. When the ring side sees the busy status and the
acknowledge in the same cycle, the response is the error response. ``RING_STATUS`` is served by the ring side and answers always.

Registers
---------

Addresses are word addresses. Reads of unlisted addresses return zero, and writes to them are
acknowledged and have no effect. Writes to RO registers and to snapshot and map addresses are
acknowledged and have no effect. Where a status bit is set and cleared at the same edge, the set
wins. Snapshot registers return to zero on a core reset. Reserved bits read zero. All core registers return to their
reset values on a core reset. RW1C bits are cleared by writing one.

A write to a core register lands, and the register holds the new value, at the third ``clk``
edge after the first ``clk`` edge that follows the request edge, the ``ring_clk`` edge after the
one that captures the packet's last byte. Every sample whose sampling edge is at or after the
landing edge uses the written value, ``rls_restart`` and ``clear_scores`` act on the first such
sample of their branch, and a snapshot is taken at the landing edge. A request edge within the
synchronizer's resolution time of a ``clk`` edge can make the write land one edge later.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

======= ================ ==== =========== ===================================================
Address Register         Type Reset       Fields
======= ================ ==== =========== ===================================================
0x0000  ID               RO   0x50494D43  constant "PIMC"
0x0001  BUILD            RO   see fields  7:0 ``CORR_LAGS``, 15:8 latency in cycles (16)
0x0002  CTRL             RW   0x0000000E  0 ``corr_source`` (1: final residual, 0: raw receive),
                                          1 ``picker_enable``, 2 ``rls_enable``,
                                          3 ``nlms_enable``
0x0003  COMMAND          WO   0           0 ``rls_restart`` branch 0, 1 ``rls_restart`` branch 1,
                                          2 ``clear_scores`` branch 0, 3 ``clear_scores`` branch 1,
                                          4 ``snapshot`` branch 0, 5 ``snapshot`` branch 1;
                                          reads zero
0x0004  STATUS           RW1C 0           0 ``rx_early``, 1 ``rx_no_basis``, 2 ``basis_no_rx``;
                                          a basis tag that differs from the receive tag in
                                          the same cycle sets bits 1 and 2, unless the
                                          receive sample is dropped
0x0005  RLS_CFG          RW   8           3:0 ``m``, forgetting factor 1 - 2^-m (below 2 acts as 2)
0x0006  NLMS_CFG         RW   4           3:0 ``mu``, step exponent
0x0007  CORR_WINDOW      RW   2048        11:0 window length in samples; bits 11:0 of a write
                                          are clipped to 256 to 2048 and read back clipped
0x0008  CORR_SPAN        RW   0x00010000  7:0 ``start``, 16:8 ``length``; a length of 0 is
                                          written as 1, and lags past 255 are not swept
0x0009  CORR_SHIFT       RW   20          4:0 energy shift h
0x000A  PICK_THRESHOLD   RW   16          15:0 coefficient magnitude below which an aged held
                                          tap loses its score, except inside the span of a
                                          sweep on the raw signal
0x000B  SWEEPS           RO   0           15:0 sweeps completed, branch 0; 31:16 branch 1
                                          (each count wraps at 16 bits); a sweep counts
                                          when its last map word is written
0x000C  PICKS            RO   0           15:0 loads, branch 0; 31:16 branch 1, counting
                                          loads that leave the set unchanged too; a load
                                          counts at its sampling edge ``s_end + 256``
0x0010  COARSE_TAP b,k   RW   k           7:0 delay, 8 term (0 own, 1 cross);
        + 4b + k                          at 0x0010 to 0x0013 (branch 0), 0x0014 to 0x0017
0x8000  RING_STATUS      RW1C 0           0 ``overrun`` (RW1C), 1 ``core_in_reset`` (RO, live);
                                          served by the ring side
======= ================ ==== =========== ===================================================

The reset values of ``COARSE_TAP`` are delay k and the own term, so after reset the coarse
taps sit at delays 0 to 3.

Snapshots
~~~~~~~~~

A write of ``COMMAND.snapshot`` for branch b copies the branch's coefficients and fine tap set
into its snapshot registers at the core edge that performs the write. Reads return the copy,
which holds until the next snapshot or core reset. With no sample in flight, the copy holds the
tap set, scores and coefficients that the branch's last sample used. Taken while samples run, it holds values in
effect at some edge while the write was performed. A position that a pick changes shows either
the pair that sample ``s_end + 255`` used, with the coefficient that sample ``s_end + 254`` or
``s_end + 255`` used, or from edge 1 of sample ``s_end + 256`` on the new pair with the zero
coefficient that this sample uses. Coefficient parts are sign-extended from 24 bits.

================ ==================================== ===========================================
Address          Register                             Fields
================ ==================================== ===========================================
0x0020 + 16b     COARSE_COEF b,k                      +2k real part, +2k+1 imaginary part
+ 2k + {0,1}                                          (k = 0 to 3)
0x0040 + 32b     FINE_TAP b,k                         +0 real part, +1 imaginary part,
+ 4k + {0..3}                                         +2 ``lag`` (7:0), ``term`` (8), ``age``
                                                      (25:24), ``valid`` (31), +3 score
================ ==================================== ===========================================

Map readback
~~~~~~~~~~~~

``0x1000 + 0x200 b + 2 lag`` reads the own-term energy of a lag of branch b and latches the
whole map word. ``0x1001 + 0x200 b + 2 lag`` returns the cross-term energy from that latch, so
the two reads of one word always form a pair, even if a window writes the word between them.
The latch is one register for both branches, so an odd address returns the cross half of the
last even read whatever lag it names. A core reset clears the latch.
A map word that no sweep has written since power-up holds no defined value.

Where requests meet
-------------------

=============================================== =============================================
Requests                                        Outcome
=============================================== =============================================
correlator write, picker read and ring read of  correlator first, then picker, then ring; a
one map                                         ring read returns the whole old or new word
picker load and NLMS update of a fine tap       the load applies at a sampling edge; updates
                                                computed on the old tap set are dropped, a
                                                retained tap keeps its coefficient
RLS update and coarse delay write or restart    the write or restart applies at the branch's
                                                next sampling edge; pending and unfinished
                                                updates of the branch are dropped
configuration write and a running sample        a sample uses the values in effect at its
                                                sampling edge; a write landing one edge later
                                                counts for the next sample
correlator configuration write                  both sweeps restart at each branch's next
                                                sampling edge
``clear_scores`` and a pick of the same branch  a clear that takes effect at or before the
                                                sampling edge of ``s_end + 2`` is seen by the
                                                pick; a later one clears the new scores
snapshot and coefficient updates                the copy is taken at one edge; with samples
                                                running, which update it includes is free
ring access during a core reset                 error response; see Ring resets
ring reset during a core access                 the access is performed at most once and gets
                                                no response
two requests outstanding                        the second is dropped, ``overrun`` is set
=============================================== =============================================
