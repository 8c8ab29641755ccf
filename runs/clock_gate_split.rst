Clock gates split by location
=============================

Run r08 lost 200 ps of setup on the clock-gate enable paths once the tree was built. Each
``pimc_clock_gate`` had one ICG for its whole branch (up to 1,584 flops for the RLS pipeline
gate), so the builder placed the gate near the root and its clock arrived about 300 ps before
the clock of the flops that drive its enable.

Run r09 (trial, on the r07 placement)
-------------------------------------

``flow/clock_gates.tcl`` now splits every gate by location into groups of 24 flops, each with an
ICGx2 clone placed at the centre of its group, sharing the enable and test-enable nets of the
original. The SRAM clock pins were taken off the tree and fed from one BUFx12f for each side::

    clock gates: 130 split into 642
    [INFO CTS-0036]  inserted 54 delay buffers
    west SRAMs: 4, tapped at clkbuf_leaf_157_clk/Y, flops around them at 373.9 ps
    u_basis_store.u_hist1.u_ram clock arrival 552.0 ps
    [INFO RSZ-0032] Inserted 5350 hold buffers.

The enable paths still started at -162.0 ps after the tree: a clone and the buffer level that the
builder puts below it stand about 110 ps ahead of the flops. Setup repair after the tree reached
+14.9 ps (within its 15 ps margin). One BUFx12f driving four SRAM clock pins gave a 298 ps slew
and clocked the SRAMs 180 ps after their flops, which cost 167 ps of hold on the SRAM address
pins and most of the 5,350 hold buffers. The script stopped in its last report, so no database was
kept.

Run r10 (commit 8da60b1, new netlist)
-------------------------------------

Two changes followed. Placement repairs the enable paths against a clock 110 ps earlier at every
ICG clock pin (``set_clock_latency -110`` in ``flow/place.tcl``, never written to the SDC), so the
enables are fast before the tree exists. Each SRAM clock pin has its own BUFx12f beside it, fed by
one branch buffer for each side, and the branch is tapped from the tree buffer whose measured
arrival gives the SRAMs a 60 ps lead over the flops around them.

========================== ================ ============================
Figure                     r08 (stock tree) r10 (split gates)
========================== ================ ============================
setup WNS at SS, tree      -200.3 ps        +15.0 ps after setup repair
hold at SS / FF            +20.4 / +10.0 ps +22.6 / +10.0 ps
hold buffers               3,993            2,607
clock gates                130              642
========================== ================ ============================

The SRAM branch taps were chosen before legalization in this run, and legalization moved the
buffers, so the SRAMs clocked at about the same time as their flops (375 and 349 ps against 372
and 370 ps) instead of 60 ps ahead. The tap is now chosen after legalization, from tree buffers
within 150 um. Not checked in these runs: the shift mode, clock slew at TT and port skew.
