Runs
====

Each row is one flow run that decided something. Slack is setup at SS and hold at SS and FF,
read at the stage reached: with placement parasitics and ideal clocks up to r07, with propagated
clocks after that, and with global-route parasitics where the row says so. Overflow comes from
global routing and the DRC count from the detailed router. Cells are standard cells
without taps. The records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lags
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - r01
     - e385d18
     - 8
     - placement, no timing repair
     - -616.9
     - -921.6
     - -5.2 / -12.6
     - not routed
     - not routed
     - 111,036
     - 54.48 %
   * - r02
     - 8405ec4
     - 8
     - placement, no timing repair
     - -357.7
     - -800.2
     - -3.8 / -12.7
     - not routed
     - not routed
     - not read
     - not read
   * - r03
     - 8405ec4
     - 8
     - placement with ``repair_timing``, SLVT allowed (trial)
     - -209.8
     - -425.3
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - r04
     - a5ee514
     - 4
     - placement, no timing repair
     - -407.8
     - -599.6
     - -4.1 / -12.9
     - not routed
     - not routed
     - 97,372 synthesized
     - 54.55 %
   * - r05
     - 68bd216 (RTL 4f76aea)
     - 4
     - placement with timing repair
     - -59.0
     - -54.7
     - -4.5 / -12.4
     - not routed
     - not routed
     - 102,899
     - 55.00 %
   * - r06
     - 1b9d759
     - 4
     - placement with timing repair
     - +9.6
     - 0.0
     - -5.4 / -12.8
     - not routed
     - not routed
     - 107,642
     - 54.96 %
   * - r07
     - c203bd4
     - 4
     - placement with timing repair
     - +12.9
     - 0.0
     - -5.5 / -12.2
     - not routed
     - not routed
     - 108,687
     - 55.03 %
   * - r08
     - c203bd4, flow/cts.tcl trial
     - 4
     - clock tree and hold repair (trial)
     - -200.3
     - -22.6
     - +20.4 / +10.0
     - not routed
     - not routed
     - 115,320
     - 57.36 %
   * - r09
     - scripts before 8da60b1, on the r07 placement (trial)
     - 4
     - clock tree with split clock gates, setup and hold repair
     - +14.9 after setup repair
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - r10
     - 8da60b1 (RTL dd6e339)
     - 4
     - placement and clock tree, setup and hold repair
     - +15.0
     - 0.0
     - +22.6 / +10.0
     - not routed
     - not routed
     - not read
     - not read
   * - r11
     - d0eb554 to 8b48eed (RTL dd6e339)
     - 4
     - scan, clock trees, global routing, first detailed-routing pass (stopped in the second)
     - -26.5 at global route
     - -1.8
     - +17.2 / +9.7
     - 0
     - 27,820 after the first pass
     - 124,318 after the clock trees
     - 59.80 %
   * - r12
     - 3a6d856, from the clock-tree database of r11
     - 4
     - global routing, first detailed-routing pass (stopped in the second)
     - -26.5 at global route
     - -1.8
     - +17.2 / +9.7
     - 0
     - 27,820 after the first pass
     - not read
     - not read
   * - r13
     - 3a6d856, the clock-tree database of r11, filled, no signal wires
     - 4
     - whole sign-off run on the unrouted layout
     - not run (no routed net)
     - not run
     - not run
     - not routed
     - not routed
     - 124,318
     - 59.80 %
   * - r14
     - b30c8ba, ``make signoff`` in a fresh clone
     - 4
     - routed, filled, GDS and views; whole sign-off run
     - +8.6 (sign-off, extracted)
     - 0
     - +2.2 (sign-off, worst of SS and FF)
     - 0
     - 0 after seven passes
     - 121,228
     - 59.60 %
   * - r15
     - 29a6749, ECO on the routed database of r14
     - 4
     - ECO repair done; router stopped out of memory at 49 GB
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - not read
   * - r16
     - a36ec65, ECO router in a session of its own at 14 threads
     - 4
     - ECO router stopped with a segmentation fault at 47 GB
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - not read
   * - r17
     - 5272739, ECO router alone at 6 threads on the repaired database of r16
     - 4
     - stopped in the first pass at 70% with 2,358,247 markers, 43.7 GB
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - not read
   * - r18
     - c57aec3, ``make signoff`` in a fresh clone
     - 4
     - routed, filled, GDS and views; whole sign-off run
     - +17.9 (sign-off, extracted)
     - 0
     - +5.1 (sign-off, worst of SS and FF)
     - 0
     - 0 after six passes
     - 121,308
     - 59.62 %
   * - r19
     - b477d36, ``make signoff`` in the clone of r18, routing kept by digest
     - 4
     - slew ECO, filled, GDS and views; whole sign-off run
     - +17.9 (sign-off, extracted)
     - 0
     - +5.1 (sign-off, worst of SS and FF)
     - 0
     - 0 (routing of r18)
     - 121,308
     - 59.62 %
   * - r20
     - 2769fdd, ``make signoff`` in a fresh clone, empty build folder
     - 4
     - routed, slew ECO, filled, GDS and views; whole sign-off run
     - +17.4 (sign-off, extracted)
     - 0
     - +19.8 / +5.1 (sign-off)
     - 0
     - 0 after six passes
     - 121,308
     - 59.62 %
   * - r21
     - b334a61, one router pass in a session of its own on the routed database of r20
     - 4
     - first detailed-route pass of the ECO stage, nothing changed
     - not read
     - not read
     - not read
     - not read
     - 2,176 after one pass
     - 121,308
     - 59.62 %
   * - r22
     - 991980d, ``make eco`` on the routed database of r20
     - 4
     - ECO repair (80 buffers), router stopped at 44.7 GB before routing
     - +17.4 (extracted, before repair)
     - 0
     - +19.8 / +5.4 (before repair)
     - not read
     - not routed
     - 121,388
     - not read
   * - r23
     - a520e13, ``make eco`` on the routed database of r20
     - 4
     - ECO repair, two router passes, stopped on DRT-1231 in the third
     - +17.4 (extracted, before repair)
     - 0
     - +19.8 / +5.4 (before repair)
     - not read
     - 553 after two passes
     - 121,388
     - not read
   * - r24
     - 1823454, ``make eco`` on the routed database of r20
     - 4
     - ECO repair on the routed parasitics (3 SLVT swaps, 314 hold buffers), 628 nets routed again
     - +16.7 (flow, extracted after the ECO)
     - 0
     - +20.3 / +7.6 (flow, extracted after the ECO)
     - overflow left to the detailed router
     - 0 after four passes
     - 121,622
     - not read
   * - r25
     - 74bb6c6, ``make signoff ROUTED=eco`` on the build folder of r20 and r24
     - 4
     - slew stage (no swap), filled, GDS and views from the ECO database; whole sign-off run
     - +16.7 (sign-off, extracted)
     - 0
     - +20.3 / +8.0 (sign-off)
     - as r24
     - 0 (routing of r24)
     - 121,622
     - 59.71 %
   * - r26
     - 26a1573, ``flow/eco_route.tcl`` alone on r24's repaired database with one pin's net opened
     - 4
     - ECO route with ``scan_enable_097`` opened as well, stopped on its closing summary
     - +17.0 (flow, extracted after the ECO)
     - 0
     - +20.3 / +7.6 (flow, extracted after the ECO)
     - as r24
     - 0 after four passes
     - 121,622
     - not read
   * - r27
     - 918514a, ``make signoff ROUTED=eco`` in a fresh clone, empty build folder
     - 4
     - every stage to GDS through the ECO stage (658 nets routed again); whole sign-off run
     - +16.3 (sign-off, extracted)
     - 0
     - +20.2 / +8.0 (sign-off)
     - 0
     - 0 after six passes, 0 after four ECO passes
     - 121,637
     - 59.71 %
   * - t1 (trial)
     - bf9b2bd's clock-gate split, placement and clock trees from r27's global placement
     - 4
     - clock trees (no routing)
     - -2.0 (tree stage, placement parasitics)
     - -0.003
     - +14.7 / +2.0
     - not routed
     - not routed
     - 120,516
     - 59.63 %
   * - e2 (trial)
     - ecc3d06's ECO repair on r27's routed database and SPEF, stopped before the ECO router
     - 4
     - ECO repair, two rounds (hold margin 10.0, then 12.4 ps; 13 and 89 hold buffers)
     - +16.9 (extracted, route SPEF)
     - 0
     - +27.8 / +10.3 (extracted, route SPEF)
     - as r27
     - not routed
     - not counted
     - not read
   * - r28
     - ece5eca, ``make signoff`` in a fresh clone, empty build folder, no time budget
     - 4
     - route stage to zero violations (7 passes); ECO repair (two rounds, 3,468 new instances,
       6,921 nets opened); ECO router stopped twice on ``DRT-1231``; run stopped, no sign-off
     - -3.3 (route stage, extracted); +12.2 after the ECO repair (extracted, before its routing)
     - -0.006 (route stage)
     - +15.0 / +3.9 (route stage); +32.2 / +9.8 after the ECO repair
     - 0
     - 0 after seven passes; ECO router 2,784 and 2,759 after two passes
     - not counted
     - not read
   * - r29
     - 39bcd77, fast-forwarded to e4237ce in the route stage, ``make signoff`` in a fresh clone,
       empty build folder; sign-off on that build with ``--record``, then with ``--release``
     - 4
     - every stage to GDS and views through the ECO stage (1,594 nets routed again, 1,014 of them
       scan-enable nets); whole sign-off runs
     - +1.5 (sign-off, extracted)
     - 0
     - +23.8 / +8.7 (sign-off)
     - 0
     - 0 after six passes, 0 after five ECO passes
     - 121,996
     - 59.72 %
   * - r30
     - a3c2bc0, ``make signoff`` in a fresh clone, empty build folder, with ``--record``; sign-off
       with ``--release`` on that build from a clone of fc04d9b
     - 4
     - every stage to GDS and views through the ECO stage (1,673 nets routed again); whole
       sign-off runs
     - +19.0 (sign-off, extracted)
     - 0
     - +21.3 / +9.0 (sign-off)
     - 0
     - 0 after six passes, 0 after six ECO passes
     - 122,677
     - 59.87 %
   * - r31
     - a5e1886, ``make signoff`` in a fresh clone, empty build folder, with ``--record``; sign-off
       with ``--release`` on that build from a clone of c7b91e5
     - 4
     - every stage to GDS and views through the ECO stage (1,614 nets routed again); whole
       sign-off runs
     - +7.6 (sign-off, extracted)
     - 0
     - +24.2 / +4.4 (sign-off)
     - 0
     - 0 after six passes, 0 after five ECO passes
     - 122,112
     - 59.71 %

Records: ``sizing.rst`` (r01 to r04, cell count and ``CORR_LAGS``), ``first_placement.rst``
(r01 to r04, first placements and the repair trial), ``timing_repair.rst`` (r05, delay mapping,
timing repair and pipelining; r06, the first placement that meets setup; r07, the pipelined picker), ``clock_tree_trial.rst`` (r08), ``clock_gate_split.rst`` (r09, r10), ``first_route.rst`` (r11 to r13), ``rtl_freeze.rst``, ``routed_signoff.rst`` (r14 to r17, r21 to r26), ``grid_and_slew.rst`` (r18, r19), ``clean_checkout.rst``
(r20), ``clean_eco.rst`` (r27), ``closure.rst`` (t1, e2, the closure trials, and r28),
``release.rst`` (r31, r30 and r29, the release runs),
``handoff.rst`` (the views read).
``signoff.csv`` is written by ``signoff run --record`` and holds the figures of run r31.
