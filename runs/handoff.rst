Hand-off views read against the design
======================================

``make read-views`` (``scripts/read_views.py``) reads every hand-off view of a build against the
design, the floorplan and the port budgets, and fails on any mismatch or on a view that it can't
read. It was seen to fail on a bad input: ``make read-views-fault`` moves ``basis_data[0]`` to
the north edge in a copy of the LEF and drops the setup arc of ``rx_valid`` from a copy of the SS
model, and the script reported both and ended ``VIEWS FAIL`` (exit 1).

What is read
------------

- LEF: the size against the die of ``final.def``; every signal pin against its planned edge
  (basis and receive west, cancelled output east, ring north, clock, reset and scan south) and
  against the layer and centre of the pin-order view ``pimc_pins.txt``; the supply pins on M9
  alone; an obstruction over the whole die on each of M1 to M7.
- Liberty, each of SS, TT and FF: the library name and nominal voltage and temperature of its
  corner, ``clk`` and ``ring_clk`` as clock pins, a pin for every port of the netlist, setup and
  hold arcs at every input and a clock-to-output arc at every output (``scan_en`` and
  ``test_mode`` excepted, held at 0 in the views' mode, and checked to have no arc). At SS: the
  worst setup of the ``basis_*`` and ``rx_*`` inputs and the worst clock-to-output of the
  ``cancel_*`` outputs at the views' 4 fF load, turned into the time left outside the block from
  the mean ``clk`` arrival at the flops (``make metrics``), against the budgets of 376, 470 and
  424 ps.
- Netlist: the view equals ``final.v``, the netlist that ``make netlist-latency`` runs on, and
  holds no tap or fill cell.
- Stream: ``pimc`` is the only top cell, and the six ``fakeram_256x64`` instances refer to an
  empty cell.

Not read: the SPEF and the two SDC files beyond their presence, and the timing of the Liberty
models against the flat sign-off.

Run r31
-------

Read by ``make read-views`` among the own checks of the chain of run r31 (``release.rst``), on
the views that its ``make signoff`` built. Report, whole::

  die from final.def: 280.260 x 140.130 um
  LEF size 280.260 x 140.130 um
  LEF west edge: 100 pins on M4
  LEF east edge: 34 pins on M4
  LEF north edge: 20 pins on M5
  LEF south edge: 20 pins on M5
  LEF supply VDD: 10 shapes on M9
  LEF supply VSS: 12 shapes on M9
  LEF obstructions over the whole die on: M1, M2, M3, M4, M5, M6, M7, M8, M9, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
  netlist ports: 174
  SS Liberty: library pimc_ss, 0.63 V, 100 C, 176 pins
  SS mean clk arrival at the flops 345.3 ps after the clk pin (make metrics)
  SS basis_* inputs (66): worst setup -64.4 ps at the pin from the clk pin, so an input launched at the mean arrival may take 660.1 ps outside; budget 376 ps
  SS rx_* inputs (34): worst setup -66.7 ps at the pin from the clk pin, so an input launched at the mean arrival may take 662.4 ps outside; budget 470 ps
  SS cancel_* outputs (34): worst clk-to-output 399.0 ps at 4 fF from the clk pin, so an output captured at the mean arrival may take 887.3 ps outside; budget 424 ps
  TT Liberty: library pimc_tt, 0.70 V, 25 C, 176 pins
  FF Liberty: library pimc_ff, 0.77 V, 0 C, 176 pins
  netlist view sha256 b0f14b74b55d4558
  netlist view equals build/pimc/final.v, which make netlist-latency ran on
  physical-only cells in the netlist view: 0
  GDS top cells: pimc
  GDS fakeram_256x64: 6 instances in pimc, 0 shapes in the cell
  VIEWS PASS

``make read-views-fault`` passed on the same views. The outside times stay above their budgets,
by 284, 192 and 463 ps.

Run r30
-------

Read by ``make read-views`` among the own checks of the chain of run r30 (``release.rst``), on
the views that its ``make signoff`` built. Report, whole::

  die from final.def: 280.260 x 140.130 um
  LEF size 280.260 x 140.130 um
  LEF west edge: 100 pins on M4
  LEF east edge: 34 pins on M4
  LEF north edge: 20 pins on M5
  LEF south edge: 20 pins on M5
  LEF supply VDD: 10 shapes on M9
  LEF supply VSS: 12 shapes on M9
  LEF obstructions over the whole die on: M1, M2, M3, M4, M5, M6, M7, M8, M9, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
  netlist ports: 174
  SS Liberty: library pimc_ss, 0.63 V, 100 C, 176 pins
  SS mean clk arrival at the flops 365.2 ps after the clk pin (make metrics)
  SS basis_* inputs (66): worst setup -4.1 ps at the pin from the clk pin, so an input launched at the mean arrival may take 579.9 ps outside; budget 376 ps
  SS rx_* inputs (34): worst setup 3.8 ps at the pin from the clk pin, so an input launched at the mean arrival may take 572.0 ps outside; budget 470 ps
  SS cancel_* outputs (34): worst clk-to-output 429.1 ps at 4 fF from the clk pin, so an output captured at the mean arrival may take 877.1 ps outside; budget 424 ps
  TT Liberty: library pimc_tt, 0.70 V, 25 C, 176 pins
  FF Liberty: library pimc_ff, 0.77 V, 0 C, 176 pins
  netlist view sha256 bfbc199f4920ebc2
  netlist view equals build/pimc/final.v, which make netlist-latency ran on
  physical-only cells in the netlist view: 0
  GDS top cells: pimc
  GDS fakeram_256x64: 6 instances in pimc, 0 shapes in the cell
  VIEWS PASS

``make read-views-fault`` passed on the same views. The outside times stay above their budgets,
by 204, 102 and 453 ps.

Run r29
-------

Read by ``make read-views`` among the own checks of the release run r29 (``release.rst``), on
the views that its ``make signoff`` built. Report, whole::

  die from final.def: 280.260 x 140.130 um
  LEF size 280.260 x 140.130 um
  LEF west edge: 100 pins on M4
  LEF east edge: 34 pins on M4
  LEF north edge: 20 pins on M5
  LEF south edge: 20 pins on M5
  LEF supply VDD: 10 shapes on M9
  LEF supply VSS: 12 shapes on M9
  LEF obstructions over the whole die on: M1, M2, M3, M4, M5, M6, M7, M8, M9, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
  netlist ports: 174
  SS Liberty: library pimc_ss, 0.63 V, 100 C, 176 pins
  SS mean clk arrival at the flops 342.0 ps after the clk pin (make metrics)
  SS basis_* inputs (66): worst setup -70.2 ps at the pin from the clk pin, so an input launched at the mean arrival may take 669.2 ps outside; budget 376 ps
  SS rx_* inputs (34): worst setup -42.9 ps at the pin from the clk pin, so an input launched at the mean arrival may take 641.9 ps outside; budget 470 ps
  SS cancel_* outputs (34): worst clk-to-output 484.4 ps at 4 fF from the clk pin, so an output captured at the mean arrival may take 798.6 ps outside; budget 424 ps
  TT Liberty: library pimc_tt, 0.70 V, 25 C, 176 pins
  FF Liberty: library pimc_ff, 0.77 V, 0 C, 176 pins
  netlist view sha256 ae8920d14fd568a6
  netlist view equals build/pimc/final.v, which make netlist-latency ran on
  physical-only cells in the netlist view: 0
  GDS top cells: pimc
  GDS fakeram_256x64: 6 instances in pimc, 0 shapes in the cell
  VIEWS PASS

``make read-views-fault`` passed on the same views. The outside times stay above their budgets,
by 293, 172 and 375 ps.

Run r27
-------

Read on r27's build folder (commit 918514a), whose views folder predates the ``pimc.gds`` copy:
the reading took ``final.gds`` in its place, the file that the copy now takes. Report, whole::

  die from final.def: 280.260 x 140.130 um
  LEF size 280.260 x 140.130 um
  LEF west edge: 100 pins on M4
  LEF east edge: 34 pins on M4
  LEF north edge: 20 pins on M5
  LEF south edge: 20 pins on M5
  LEF supply VDD: 10 shapes on M9
  LEF supply VSS: 12 shapes on M9
  LEF obstructions over the whole die on: M1, M2, M3, M4, M5, M6, M7, M8, M9, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
  netlist ports: 174
  SS Liberty: library pimc_ss, 0.63 V, 100 C, 176 pins
  SS mean clk arrival at the flops 357.8 ps after the clk pin (make metrics)
  SS basis_* inputs (66): worst setup -59.7 ps at the pin from the clk pin, so an input launched at the mean arrival may take 642.9 ps outside; budget 376 ps
  SS rx_* inputs (34): worst setup -62.5 ps at the pin from the clk pin, so an input launched at the mean arrival may take 645.7 ps outside; budget 470 ps
  SS cancel_* outputs (34): worst clk-to-output 419.3 ps at 4 fF from the clk pin, so an output captured at the mean arrival may take 879.5 ps outside; budget 424 ps
  TT Liberty: library pimc_tt, 0.70 V, 25 C, 176 pins
  FF Liberty: library pimc_ff, 0.77 V, 0 C, 176 pins
  netlist view sha256 77fdb7478cea5cb7
  netlist view equals .../final.v, which make netlist-latency ran on
  physical-only cells in the netlist view: 0
  GDS top cells: pimc
  GDS fakeram_256x64: 6 instances in pimc, 0 shapes in the cell
  VIEWS PASS

Found in the reading, and listed in the integration notes: the obstruction covers M8 and M9 as
well, so the M9 supply straps lie inside an M9 obstruction; ``scan_en`` and ``test_mode`` have no
arc in the models; the supply rows of the pin-order view give the centre of the straps, not an
edge.
