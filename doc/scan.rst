Scan
====

Every flip-flop of ``pimc`` is a scan flop, and the flops form eight chains between ``scan_in``
and ``scan_out``. Floorplanning swaps each ``DFFHQN`` for the ``SDFH`` of the same drive and
threshold flavour (``flow/scan_swap.tcl``), with SE on ``scan_en`` and SI tied to the flop's own
QN. Placement then stitches the chains by location (``flow/scan_stitch.tcl``), on the globally
placed database before the scan enable tree is built and before legalization. ``SDFH`` has only
an inverting output, so every flop inverts the bit that it shifts.

In ``shift`` mode (``scan_en`` and ``test_mode`` high) both clocks run at 100 MHz, every clock
gate passes its clock, and a chain moves one bit per clock cycle from ``scan_in[i]`` to
``scan_out[i]``.

Chains
------

Chains 0 to 6 hold ``clk`` flops only. Chain 7 holds every ``ring_clk`` flop first, then the
lockup latch, then ``clk`` flops. The ring flops are found as the registers of ``ring_clk``
(``all_registers -clock ring_clk``), which includes the flops behind the ring side's clock gate.
The chain lengths are the flop count divided by eight, and the first chains take the remainder,
so the eight lengths differ by one flop before the synchronizer rule below moves a few.

The ``clk`` flops are sorted from west to east and cut into eight strips of the required counts.
Chain 7 takes the strip below the ring flops and the other chains take the rest in order from
west to east. Inside a strip the chain runs through columns of equal flop count, up one column
and down the next. The column width is about the square root of 3 divided by the flop density
(2.4 um), which gives the shortest mean step for evenly spread flops. Chains 0 to 6 have an even
number of columns, so they start and end at the south edge beside the scan ports. Chain 7 passes
through the ring flops by the same rule, then comes down its strip from the north edge in an odd
number of columns and also ends at the south edge.

Each ``pimc_sync`` first stage (a register named ``*.stage1_reg``) is followed in its chain by its
own second stage. No chain therefore ends on a first stage, and a first stage drives nothing but
its second stage, in both modes.

Synthesis maps the RTL's tie-low on ``scan_out`` to a buffer from the tie cell on each port. The
stitch keeps each buffer as the port driver and moves its input to the last flop's QN. The tie
cell is removed once nothing else uses it.

The stitch stops with an error on a flip-flop or latch that is not an ``SDFH``, a register on
neither clock, a scan flop left out or listed twice, an SI left unconnected, a ``scan_out`` driven
by anything but a buffer from a tie cell, a chain that ends on a first stage, or a ring flop after
a ``clk`` flop.

Lockup latch
------------

``scan_lockup_latch`` (``DLLx1`` in the flops' threshold flavour) stands between the last ring
flop and the first ``clk`` flop of chain 7. Its clock is the ``ring_clk`` net, and it is
transparent while ``ring_clk`` is low. The bit launched by the last ring flop at a rising edge
passes the latch at the falling edge and is taken by the first ``clk`` flop at the next rising
edge, so the hold margin at that step is half a shift cycle whatever the skew between the two
clock trees. The latch adds no shift cycle and no inversion. It is placed midway between its two
neighbors and is then legalized with the rest.

The final netlist holds this one latch, which the sign-off configuration lists as allowed.

Chain description
-----------------

Placement writes ``BUILD_DIR/reports/scan_chains.txt``. Each chain starts with a line
``chain I length N inversions K``, followed by one line for each cell in shift order from
``scan_in[I]``, with the instance name and the cell. The length counts the flops, and the
inversions are the number of ``SDFH`` cells, which equals the length. The lockup latch stands in
the list of chain 7 at its place.

Shift simulation
----------------

``scripts/scan_shift.py NETLIST CHAINS --work DIR`` (``make scan-shift``) checks that every chain
of a netlist shifts. It first checks that the chain description names exactly the ``SDFH``
instances of the netlist and that the lockup latch is there. The testbench
``tb/scan/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` high and both resets inactive,
runs both clocks at 100 MHz in phase, and drives a different 32-bit LFSR sequence into each
``scan_in`` at the falling edges, for twice the longest chain plus 64 cycles. Once a chain is full,
every bit at ``scan_out[i]`` must equal the bit driven as many cycles earlier as the chain has
flops, inverted if the chain has an odd number of inversions. The script prints PASS or FAIL for
each chain and exits with an error on any failure, or when the netlist or the chain description is
missing. A failing chain is reported with the length and polarity that it actually shows, where
one fits.

The simulation runs on Verilator and takes zero delays. The cells are modeled as follows:

============================ ===============================================================
Cells                        Model
============================ ===============================================================
combinational                the platform's RVT Verilog models
flip-flops and latches       built from the platform's SEQ Liberty by Yosys ``read_liberty``
clock gates                  ``tb/models/ICGx1_ASAP7_75t_R.sv``, under each ICG name used
``fakeram_256x64``           ``tb/models/fakeram_256x64.sv``
============================ ===============================================================

Every threshold flavour is simulated with the RVT model of the same cell. The platform's own flop
models are primitives that Verilator updates in the same pass as the buffered and gated clocks, so
a flop behind a clock gate took its neighbor's new bit and the chain lost one. The flops built
from Liberty update with non-blocking assignments once the clocks have settled, and they shifted
correctly through the trial clock-tree database of run r07, stitched for the purpose (2,553 clock
buffers). Icarus, with the
platform's models, had not finished the 4,800 shift cycles after 16 minutes. The C++ model is
compiled without optimization, which cut its build from 11 minutes to under 2 and leaves the
shift itself at a few seconds.

``make scan-shift-fault`` must fail. It copies the netlist with the 1000th flop of chain 3
bypassed, so that the 1001st flop takes its SI from the 999th, and passes only if chain 3 fails
and the other seven pass.

Four-state simulation
---------------------

``scripts/four_state.py NETLIST --work DIR`` (``make four-state``) simulates the netlist in Icarus
with the platform's Verilog models for every cell, so every flop, latch and SRAM word starts
unknown. The testbench ``tb/scan/four_state_tb.sv`` runs ``clk`` at 941 ps and ``ring_clk`` at
10 ns, holds both resets low for eight ring cycles, releases them together and runs 400 more core
cycles. ``scan_en``, ``test_mode``, the valid bits and all data inputs stay low. From the release
on, ``cancel_valid`` and ``cancel_tag`` are sampled at every falling ``clk`` edge and
``ring_out_strobe`` at every falling ``ring_clk`` edge. Any unknown sample fails the run.

``make four-state-fault`` must fail. It copies the netlist with the D input of
``u_ring_reset_sync.stage1_reg`` left open, so the ring logic never leaves its unknown state, and
passes only if the run reports unknown samples. Note that the same cut on the core reset
synchronizer does not make the core outputs unknown while the inputs are idle, because the valid
pipeline fills with zeros from ``rx_valid`` within its depth.

Make targets
------------

These targets read ``BUILD_DIR/final.v`` and ``BUILD_DIR/reports/scan_chains.txt`` (or
``SCAN_NETLIST`` and ``SCAN_CHAINS``) and never start a flow stage. They work in
``BUILD_DIR/scan_checks``.

======================= ===================================================== ===================
Target                  Check                                                 Expected
======================= ===================================================== ===================
``scan-shift``          every chain shifts with its length and polarity       pass
``scan-shift-fault``    chain 3 with one flop bypassed                        chain 3 alone fails
``four-state``          control outputs known after reset                     pass
``four-state-fault``    ring reset synchronizer cut                           fails
======================= ===================================================== ===================

Development results
-------------------

The figures below are from the development netlist: the globally placed database of run r07,
stitched by ``flow/scan_stitch.tcl``, legalized and written without timing repair or a clock
tree. They will change with the final netlist.

===== ======= ======================= ============== =============
Chain Flops   ``clk`` strip (x, um)   Wire (um)      Longest step
===== ======= ======================= ============== =============
0     2,374   4 to 87                 5,183          68 um
1     2,373   87 to 116               3,549          27 um
2     2,373   116 to 144              3,533          25 um
3     2,373   144 to 165              3,296          23 um
4     2,373   165 to 196              3,707          38 um
5     2,373   218 to 236              3,204          11 um
6     2,373   236 to 276              3,815          51 um
7     2,373   196 to 218              3,893          48 um
===== ======= ======================= ============== =============

Chain 7 holds 122 ring flops and 2,251 ``clk`` flops. The wire is the sum of Manhattan steps
between the cell centers of neighboring flops, 30.2 mm in all, without the wires to the ports.
The longest steps cross the SRAM macros at the west and east ends. The stitch took 8 s.

================== ========================================= ========= ============
Run                Result                                    Build     Simulation
================== ========================================= ========= ============
scan-shift         8 chains pass, 2,439 or 2,440 bits each   242 s     2 s
scan-shift-fault   chain 3 fails (shows 2,372 flops), 7 pass 280 s     1 s
four-state         836 samples, none unknown                 24 s      38 s
four-state-fault   38 unknown samples of ``ring_out_strobe`` 18 s      32 s
================== ========================================= ========= ============

Neither simulation checks timing. The shift simulation does not exercise capture, and the
four-state simulation sees idle inputs only.
