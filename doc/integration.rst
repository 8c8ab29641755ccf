IVANHOE-PIMC integration notes
==============================

The SoC carries two instances of ``pimc``, one for each cross-polarized antenna pair. Both sit
on one configuration ring and run from the same core clock and ring clock. This manual gives
what the chip top must provide and what it can rely on at the block's boundary. The ports,
registers and packets are specified in the interface manual, and the timing rules in the
specification.

Ring
----

The ring runs from the ring controller through the ``ring_in`` and ``ring_out`` ports of each
instance in turn and back to the controller. The blocks have no instance-ID pins, so a request
names its target by the number of blocks that it has to pass first:

============================ =========================================
Target                       Hop count in the request
============================ =========================================
first instance on the ring   0
second instance on the ring  1
============================ =========================================

Each instance forwards a request with a nonzero hop count with the count less one, and forwards
every response unchanged. A forwarded byte leaves an instance two ``ring_clk`` cycles after it
arrives, so the path through one instance is a fixed two-cycle delay. A response carries hop
count 0 and reaches the controller through the instances that follow its source on the ring.

The controller must keep one request outstanding at a time and send the next one only after the
response has arrived. A packet that reaches an instance while it sends a response, or a second
request for an instance that is still serving one, is dropped and sets ``RING_STATUS.overrun``.
A request in flight at a ring reset gets no response, so the controller needs a timeout.
A read of a core register takes 5 ``ring_clk`` cycles from the capture of the request's last byte
to the launch of the response's first byte at the target, plus two cycles for each instance
between the target and the controller. A map read waits for the map store and takes longer,
by one ring cycle for every 10 ns that the store keeps it waiting.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may assert and deassert at any time, in any
order and independently of each other. Each passes a two-flop synchronizer on its own clock, so
its clock must run while it is low for the reset to take effect. A low pulse of two cycles of
its clock is enough.

========================== ====================================================================
Event                      Behaviour
========================== ====================================================================
core reset alone           configuration, status and datapath return to their reset values;
                           requests to core registers get the error responses (``0xC1``,
                           ``0xC2``) while the core is in reset and for 32 core cycles after;
                           ``RING_STATUS.core_in_reset`` is set meanwhile
ring reset alone           the ring output is idle and incoming bytes are ignored; a request in
                           flight gets no response and its access is performed at most once;
                           the core and its configuration run on
both resets                each side is reset as above; no access is replayed or invented
========================== ====================================================================

After power-up, the recommended order is to hold both resets low with both clocks running,
release them in either order, and poll ``RING_STATUS`` until ``core_in_reset`` reads 0 before
the first write of the configuration. A packet may start at the second ``ring_clk`` edge after
the first edge that samples ``ring_rst_n`` high. In ``test_mode`` both synchronizer outputs are
held inactive, so the resets have no effect during scan.

Clocks
------

============ ============= ===================================================================
Clock        Frequency     Notes
============ ============= ===================================================================
``clk``      1.0625 GHz    datapath and core registers; one tree from the middle of the south
                           edge
``ring_clk`` 100 MHz       ring parser and forwarder; a small tree at the north edge
============ ============= ===================================================================

The two clocks are asynchronous, and the block assumes no phase or frequency relation between
them. Every path between them passes a synchronizer or is held stable while a synchronized
qualifier is high, and is bounded to one core period in the block's constraints. A request to a
core register needs both clocks running. While ``clk`` is stopped the request waits, and the
ring side starts no new access before the core has dropped its acknowledge. In scan shift both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.

Power
-----

The block's grid ends in an M8 and M9 mesh at the chip grid's pitch, and its M9 straps are the
supply pins. Each M8 and M9 strap is a pair of 1.6 um lines 5.6 um apart, since these layers allow
lines at most 2 um wide. The static drop analysis of the block feeds each rail only at bump sites,
assumed to be one per rail every 50 um, with each of the six SRAMs drawing 2 mW. A bump site lies
where the rail's M8 and M9 pairs cross, and its pad is taken to cover the four crossings of the
lines (a 7.2 um square). The sites, relative to the die's lower left corner, are:

=====  ==============================  ==============================
Rail   x (um)                          y (um)
=====  ==============================  ==============================
VDD    40.74 + 50 i, i = 0 to 4        32.57 + 50 j, j = 0 to 2
VSS    15.74 + 50 i, i = 0 to 5        7.57 + 50 j, j = 0 to 2
=====  ==============================  ==============================

The SoC must place the bumps on these sites over both instances, or the block's drop figure does
not hold.

The specification's limit of 3% per rail covers the drop inside the block, from the bumps to the
cells. The drop in the package and the chip grid up to the bumps adds to it, so the SoC's budget
for static drop must keep 3% for the block within its own limit.

Pin order
---------

Pins are placed by the flow. The edge of each group is fixed by the floorplan, and the order
within each group is given by the pin placement step of the floorplan script
(``flow/floorplan.tcl``). On the west edge the order from south to north is ``basis_data[0]`` to
``basis_data[31]``, ``rx_data[0]`` to ``rx_data[31]``, ``rx_valid``, ``rx_tag``,
``basis_valid``, ``basis_tag``, then ``basis_data[32]`` to ``basis_data[63]``. The ring pins
take 55 to 70% of the north edge from the west, and the south pins lie within 10 um of ``clk``
on either side. The hand-off LEF, which the flow does not write yet, is the view that the SoC
top abuts to.

====== ========================================================================================
Edge   Pins
====== ========================================================================================
west   ``basis_data``, ``basis_valid``, ``basis_tag``, ``rx_data``, ``rx_valid``, ``rx_tag``
east   ``cancel_data``, ``cancel_valid``, ``cancel_tag``
north  ``ring_in_data``, ``ring_in_strobe``, ``ring_clk``, ``ring_rst_n``, ``ring_out_strobe``,
       ``ring_out_data``, toward the east end
south  ``clk`` at the middle, with ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
       ``scan_out`` beside it
====== ========================================================================================

Both instances use the same LEF.
