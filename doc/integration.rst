IVANHOE-PIMC integration notes
==============================

The SoC carries two instances of ``pimc``, one for each cross-polarized antenna pair. Both sit
on one configuration ring and run from the same core clock and ring clock. This manual gives
what the chip top must provide and what it can rely on at the block's boundary. The ports,
registers and packets are specified in the interface manual, and the timing rules in the
specification.

Figures below name the run that gave them. Those that rest on the SRAM's typical-only model
(SRAM paths, power, drop) are estimates.

Outline and views
-----------------

The block is a rectangle of 280.26 x 140.13 um with its origin at the lower left corner, the
core inset 3.24 um on every side. The outline was derived at RTL freeze from the netlist at 54%
utilization and is fixed since (specification, Floorplan). The six SRAMs stand at the west and
east ends (``hist`` and ``corr`` in two columns at the west, ``map`` at the east), north and
south.

``make views``, which ``make signoff`` runs, builds every hand-off view from the final database
of the signed-off chain (through the ECO stage) into ``build/pimc/views/``; none is committed:

======================= ===========================================================================
View                    Content
======================= ===========================================================================
``pimc.gds``            the stream, with the standard cells' layout merged
``pimc.lef``            abstract: size, signal pins on M4 and M5, supply pins on M9, obstructions
``pimc.v``              the final netlist without physical-only cells (taps, fill)
``pimc_ss.lib``         timing model at SS, 0.63 V, 100 C, one corner a session
``pimc_tt.lib``         timing model at TT, 0.70 V, 25 C
``pimc_ff.lib``         timing model at FF, 0.77 V, 0 C
``pimc.spef``           extracted parasitics of the final layout
``pimc_func.sdc``       constraints of mode ``func``
``pimc_shift.sdc``      constraints of mode ``shift``
``pimc_pins.txt``       pin order: edge, pin, layer and centre of every pin
======================= ===========================================================================

``make read-views`` reads these views against the design (``scripts/read_views.py``); its report
for run r31 is in ``runs/handoff.rst``. In r31's LEF the size equals the die, every signal pin
lies on its planned edge at the layer and position of the pin-order view, the obstruction covers
the whole die on M1 to M9 and the implant layers, and the supply pins are on M9 alone (10 VDD and
12 VSS straps). The M9 obstruction covers the M9 supply straps as well: a top router that will
not connect to a pin inside an obstruction of its own layer needs that M9 rectangle dropped,
since the block has nothing on M9 but the supply straps.

The kit's SRAM model (``fakeram_256x64``) has an abstract LEF and no layout, so ``pimc.gds`` holds each of the six ``fakeram_256x64``
instances as a reference to an empty cell of that name. The SoC merge must supply the SRAM's
layout under the cell name ``fakeram_256x64``, 16.72 x 42 um with the pins of its LEF, or the
stream is not complete.

The Liberty models are written in mode ``func``, where ``scan_en`` and ``test_mode`` are held at
0, so those two inputs have no arc in them; the top times them with ``pimc_shift.sdc``. The
SRAM has only a typical view, which the views' constraints (``constraints/views.sdc``) take with
10% either way in every corner, so the SRAM part of each model is an estimate.

Port budgets
------------

The block assumes these budgets, counted from the mean arrival of ``clk`` at its flops
(``constraints/pimc.sdc``), and its sign-off times them in both modes. From the SS model of
r31 (``runs/handoff.rst``), with the mean flop arrival of 345.3 ps after the ``clk`` pin:

================= ============= ============================================== ===============
Ports             Budget        SS model, r31                                  Outside time
================= ============= ============================================== ===============
``basis_*`` (66)  input 376 ps  worst setup -64.4 ps at the pin                660.1 ps
``rx_*`` (34)     input 470 ps  worst setup -66.7 ps at the pin                662.4 ps
``cancel_*`` (34) output 424 ps worst clock-to-output 399.0 ps at 4 fF         887.3 ps
``ring_*``        4 ns          on ``ring_clk``, 100 MHz                       -
================= ============= ============================================== ===============

The outside time is what the top may spend between its register, clocked at the block's mean
flop arrival, and the block's pin: the period less the setup and the mean arrival for an input,
the period plus the mean arrival less the clock-to-output for an output. Each is above its
budget. A top whose clock at its own registers is not balanced to the block's mean arrival
takes the difference off these figures.

Clock insertion and skew
------------------------

From ``make metrics`` on the routed layout of r31 (late arrivals at SS, early ones at FF):

========================= ==================================== ====================================
Sinks                     SS                                   FF
========================= ==================================== ====================================
``clk`` flops (18,885)    312.5 to 369.5 ps, mean 345.3,       150.9 to 177.2 ps, mean 166.5,
                          skew 57.0 ps                         skew 26.3 ps
``clk`` SRAM pins (6)     199.8 to 223.7 ps                    101.0 to 112.5 ps
``ring_clk`` flops (157)  156.9 to 163.4 ps, mean 159.8,       69.5 to 73.2 ps, mean 71.4,
                          skew 6.5 ps                          skew 3.7 ps
========================= ==================================== ====================================

The top's tree should present the ``clk`` pin of both instances at the same time and balance its
own registers that talk to the block against the block's mean flop arrival (345.3 ps at SS,
166.5 ps at FF after the pin). The SRAM pins lead the flops around them on purpose
(specification, Clocks and margins). The Liberty models carry the insertion in their arcs, and
``max_clock_tree_path`` and ``min_clock_tree_path`` on the clock pins.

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
to the launch of the response's first byte at the target when no other byte arrives in between,
plus two cycles for each instance between the target and the controller. A map read waits for
the map store and takes longer, by one ring cycle for every 10 ns that the store keeps it waiting.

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
ring side starts no new access before the core has dropped its acknowledge and shown, on its
ready line, that it is back in ``READY`` with the request seen low. In scan shift both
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

Run r31's sign-off gives 62.26 mW per instance at TT (the SRAMs at 2 mW each), and a static drop
of 2.31% on VDD and 1.15% on VSS from these sites, 77% and 38% of the 3% limit. All three are
estimates on the SRAM's typical-only model.

The specification's limit of 3% per rail covers the drop inside the block, from the bumps to the
cells. The drop in the package and the chip grid up to the bumps adds to it, so the SoC's budget
for static drop must keep 3% for the block within its own limit.

Pin order
---------

Pins are placed by the floorplan script (``flow/floorplan.tcl``); ``pimc_pins.txt`` lists every
pin with its edge, layer and centre. West and east pins are on M4, north and south pins on M5,
each 0.096 um from the next. In r31 (the same as in r30, r29 and r27):

====== ======================================================================================
Edge   Pins, in order
====== ======================================================================================
west   from south to north, y = 63.900 to 73.404 um: ``basis_data[0]`` to ``basis_data[31]``,
       ``rx_data[0]`` to ``rx_data[31]``, ``rx_valid``, ``rx_tag``, ``basis_valid``,
       ``basis_tag``, ``basis_data[32]`` to ``basis_data[63]``
east   from south to north, y = 69.948 to 73.116 um: ``cancel_data[0]`` to ``cancel_data[31]``,
       ``cancel_valid``, ``cancel_tag``
north  from west to east, x = 155.868 to 157.692 um: ``ring_in_data[0]`` to ``ring_in_data[7]``,
       ``ring_in_strobe``, ``ring_clk``, ``ring_rst_n``, ``ring_out_strobe``,
       ``ring_out_data[0]`` to ``ring_out_data[7]``
south  from west to east, x = 140.124 to 141.948 um: ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
====== ======================================================================================

``clk`` is on the M5 track nearest the middle of the south edge (x = 140.124 um). The supply
rows of ``pimc_pins.txt`` give the centre of each supply pin's straps, not an edge. Both
instances use the same LEF.

Scan
----

Every flop is a scan flop, in eight chains from ``scan_in[i]`` to ``scan_out[i]`` (``doc/scan.rst``):
chains 0 and 1 hold 2,381 flops and chains 2 to 7 hold 2,380 (r31). Chain 7 starts with the
157 ``ring_clk`` flops, then passes the lockup latch ``scan_lockup_latch`` (clocked by ``ring_clk``)
and goes on through ``clk`` flops; chains 0 to 6 hold ``clk`` flops only. In shift, ``scan_en``
and ``test_mode`` are high and both clocks run at 100 MHz (``pimc_shift.sdc``); in use both are
tied low. The chains and the lockup latch are the same in both instances.

Latency
-------

The latency from a receive sample at ``rx_*`` to its cancelled sample at ``cancel_*`` is fixed at
16 ``clk`` cycles for every sample and setting, within the specification's limit of 18.
``make netlist-latency`` runs the twelve bench runs on the final netlist and found 16 cycles in
all of them in r31; the check fails on a netlist whose cancelled outputs leave one cycle late.
