Delay mapping, timing repair and pipelining
===========================================

Run r04 placed the 4-lag design at -407.8 ps, and the repair trial r03 stopped near -210 ps on
paths that were logic, not wire. Three changes followed.

Synthesis. ``abc -script FILE`` passes the file to ABC as it stands, so the ``{D}`` of a delay
target was never replaced and ``upsize`` and ``dnsize`` ran without a target. ``flow/synth.tcl``
now writes an 800 ps target into a copy of the script (941 ps less the 28 ps uncertainty and
about 113 ps of flop clock-to-output and setup, which ABC does not see). Scripts built on ``&nf``
were tried and were worse (to -1,046 ps before placement), because they turned adders into
ripple chains. On the same RTL the target cost 3.4% more cells and 0.8% more area.

Placement. The placement stage now repairs setup at SS with a 25 ps margin for the gap between
placement estimates and routed parasitics, with SLVT allowed during the repair and the share
held at 25% by swapping the SLVT cells with the most slack back to LVT. Hold is not repaired
before the clock tree. The scan enable net is buffered as a tree from the load positions,
because the resizer leaves a net that is constant in the functional mode alone.

RTL. The paths that repair could not reach were pipelined without changing any output or the
16-cycle latency: the register read multiplexer behind a decoded select, the port registers with
nothing but the reset in front, the filters' products registered inside the tree, the coarse
coefficient commit two edges ahead of the fetch, the NLMS product in four rows, the basis
store's tap addresses formed in parallel, the RLS lanes registered after three tree levels, the
reciprocal's first iteration, and the correlator's product tree, rounding and squares. RLS
deltas are now ready 50 cycles after a start (118 when queued), and the correlator's map writes
come 5 cycles later.

Run r05 (RTL 4f76aea, flow 68bd216) has all but the last RTL changes::

    setup ss wns -59.0 ps tns -54738.4 ps
    hold ss wns -4.5 ps
    hold ff wns -12.4 ps
    fine_read_register_to_product setup slack 51.4 ps
    coarse_read_register_to_product setup slack -28.5 ps
    scan enable tree: 4 levels, worst load slew 562.4 ps
    SLVT                      4987 (4.8 %)

======================================= ============ ============
Figure                                  r04          r05
======================================= ============ ============
setup WNS at SS                         -407.8 ps    -59.0 ps
setup TNS at SS                         -599.6 ns    -54.7 ns
hold at SS / FF, no repair              -4.1 / -12.9 -4.5 / -12.4 ps
fine / coarse accumulate loop           +497 / +489  +446 / +478 ps
read register to product, fine / coarse -150 / -171  +51 / -29 ps
standard cells, taps aside              98,516       102,899
SLVT share                              0 %          4.8 %
utilization                             54.6 %       55.0 %
======================================= ============ ============

The repair stopped at a wall near -57 ps. The endpoints there are 14 to 34 cells deep with about
920 ps of cell delay and under 50 ps of wire: the RLS lanes (``wide_reg`` to ``pair_sum``),
the correlator's span decode (``decode_span_end`` to ``sweep_span_start``), the NLMS tap power
(``regressor_line`` to ``square_pair``) and the coarse product. The RLS and correlator lanes were
pipelined after this run. The scan enable tree broke the 250 ps slew limit at 562 ps, because
its upper levels drove 24 loads across the die with BUFx4f, and now use BUFx12f at a fanout of 6.
The SLVT swap-back was not exercised, since the share stayed below the cap.

Run r06 (commit 1b9d759) adds the pipelined RLS lanes, correlator and datapath stages and the
stronger scan enable tree, and meets setup at placement with the 25 ps repair margin::

    setup ss wns 9.6 ps tns 0.0 ps
    hold ss wns -5.4 ps
    hold ff wns -12.8 ps
    fine_accumulate setup slack 475.3 ps
    coarse_accumulate setup slack 485.8 ps
    sram_to_fine_read_register setup slack 494.5 ps
    sram_to_coarse_read_register setup slack 460.2 ps
    fine_read_register_to_product setup slack 63.7 ps
    coarse_read_register_to_product setup slack 37.0 ps
    scan enable tree: 5 levels, worst load slew 214.3 ps
    SLVT                      2008 (1.9 %)

======================================= ============ ============
Figure                                  r05          r06
======================================= ============ ============
setup WNS at SS                         -59.0 ps     +9.6 ps
setup TNS at SS                         -54.7 ns     0.0 ns
hold at SS / FF, no repair              -4.5 / -12.4 -5.4 / -12.8 ps
read register to product, fine / coarse +51 / -29    +64 / +37 ps
scan enable slew                        562 ps       214 ps
synthesized cells                       100,428      105,307
standard cells placed, taps aside       102,899      107,642
SLVT share                              4.8 %        1.9 %
run time, 8 threads                     17 min place  17 min in all
======================================= ============ ============

The pipeline registers cost about 2,100 flops and 4,900 cells. The slack is read with placement
parasitics and ideal clocks, so it still has to hold after the clock tree and routing. Hold is
repaired after the clock tree, which no run has built yet.

Run r07 (commit c203bd4) adds the pipelined picker insertion and is the placement that the
README's figures come from::

    setup ss wns 12.9 ps tns 0.0 ps
    hold ss wns -5.5 ps
    hold ff wns -12.2 ps
    fine_read_register_to_product setup slack 129.3 ps
    coarse_read_register_to_product setup slack 44.8 ps
    scan enable tree: 5 levels, worst load slew 200.9 ps
    standard cells, taps aside  108687
    SLVT                      1875 (1.7 %)
    utilization                 55.03 %

The die is 280.26 x 140.13 um for 106,241 synthesized cells.
