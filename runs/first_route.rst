First route
===========

Run r11 is the first run of the whole netlist through scan stitching, the clock trees and
routing. Synthesis to placement ran at commit d0eb554, the clock trees at 8b48eed and routing at
the same commit, each stage from the database of the one before in ``build/pimc``.

Placement and clock trees
-------------------------

Placement stitched the eight chains (2,374 and seven of 2,373 flops, 122 ring flops ahead of the
lockup latch) and split the 130 clock gates into 642. Its timing report showed two paths that are
not paths of the function, both through scan inputs::

    Startpoint: scan_lockup_latch (negative level-sensitive latch clocked by ring_clk)
    Endpoint: u_coarse_filter.g_pending_branch[1].g_pending_slot[0].slot_delta[80]_reg
    -210.9   slack (VIOLATED)

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: u_ring_if.request_data[14]_reg (rising edge-triggered flip-flop clocked by ring_clk)
    -787.4   slack (VIOLATED)

The latch feeds only the SI pin of a ``clk`` flop, which ``scan_en`` deselects in ``func`` mode,
and chain 7 starts on ring flops, so ``scan_in[7]`` belongs to ``ring_clk``. The func constraints
now bound the latch crossing to one core cycle, and ``scan_in[7]`` is timed against ``ring_clk``
(commits d0eb554 to c9d81cf). In this run the placement constraints were read before the latch
existed, and the early clock of the clock gates, which placement uses to repair their enables,
also reached the gated flops. Both were corrected for later runs (be582c1).

The SRAM branch, now tapped after legalization, clocks the SRAMs ahead of their flops::

    west SRAMs: 4, tapped at clkbuf_0_clk/Y, SRAM clock 308.1 ps, flops around them 373.2 ps
    east SRAMs: 2, tapped at clkbuf_regs_0_clk/Y, SRAM clock 331.3 ps, flops around them 378.3 ps

Setup repair after the tree closed every path but the ``scan_in[7]`` one. Hold repair then
inserted 12,147 buffers, most of them on the QN to SI steps of the chains, which are timed in
``func`` mode too, and stopped at -26.2 ps at FF on a few SI pins next to the scan inputs.

Routing
-------

Global routing needed no extra room: no overflow on any layer, with M2 at 51.5% and M3 at 46.3%
of their adjusted capacity and M6 and M7 nearly unused. Hold repair on global-route parasitics
took hold to +17.2 ps at SS and +9.7 ps at FF, and setup stood at -26.5 ps at SS on the coarse
product and the correlator rounding.

The detailed router's first pass took 60 minutes at 12 threads and 37 GB and left 27,820
violations::

    [INFO DRT-0199]   Number of violations = 27820.
    [INFO DRT-0267] cpu time = 11:08:24, elapsed time = 00:59:36, memory = 36930.40 (MB), peak = 39624.41 (MB)

Its second pass reached 20% in 18 minutes. At that pace the router would not have ended in time
for a whole sign-off run in this session, so r11 was stopped there.

Run r12 (commit 3a6d856, from the clock-tree database of r11)
-------------------------------------------------------------

Routing was started again with ``ROUTE_ITERATIONS=1`` at 14 threads, to end after the first pass
and leave time for a whole sign-off run on a routed layout with its violations. Global routing and
its hold repair gave the same figures as in r11, and the first pass the same count, in 56 minutes::

    [INFO DRT-0199]   Number of violations = 27820.
    [INFO DRT-0267] cpu time = 11:50:15, elapsed time = 00:55:42, memory = 37504.13 (MB), peak = 40340.91 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.

``-droute_end_iter 1`` still starts a second pass, so the router would not have written a database
in time, and r12 was stopped there. The route stage now also writes the globally routed database
(``global_route.odb``), from which the detailed router can be started again. Nothing is known yet
of the violations' kinds and places: the router writes its report only at its end.

Run r13: sign-off on the unrouted layout
----------------------------------------

The whole sign-off run was made on the clock-tree database of r11, with instances renamed apart
from nets, rows filled and no signal wires (``build/unrouted``, ``signoff run signoff/pimc.toml
-D build=build/unrouted --record``). No GDS was streamed. Every timing check stops on it, since
extraction finds no routed net::

    ERROR parasitics   0 of 1 items passed, 30 s
            error run: extraction found no routed net

The checks of the netlist and of the placement do run on it.

The run ended ``SIGNOFF FAIL`` after 31 minutes at 14 jobs::

    SIGNOFF FAIL pimc (not signed off): 14 passed; failed: crossings, power, ir, corners, parasitics,
    clocks, electrical, sdc, constrained, exceptions; open: routing, drc, lvs, slack; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

=============================================== ==================================================
Checks                                          Result on the unrouted layout
=============================================== ==================================================
lock, design, bench, coverage, mutants          pass
gatesim                                         pass, 22 of 22 (synthesized and final netlist)
size, equiv, rtl, structure                     pass (the lockup latch is the one listed latch)
placement, macros, grid                         pass
crossings                                       fail: the entries named the handshake registers
                                                without ``_reg``; with the names corrected a
                                                crossings run on the same layout passes 5 of 5
routing, drc, lvs                               open: no signal wires, no GDS
parasitics, corners and every timing check      stopped: extraction finds no routed net
power, ir                                       stopped for the same reason
antenna                                         not applicable: the kit has no antenna rules
=============================================== ==================================================

``runs/signoff.csv`` was written by this run (``--record``), so its wire length is zero and its
areas are those of the unrouted layout. It has to be recorded again from the first routed run.
