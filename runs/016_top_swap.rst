Top with threshold swaps on its routed extraction
=================================================

Run 012's repaired and routed top (``build/gbp_top/eco/eco.odb``, RTL of
commit 3e23e46, flow of commit dc1c39a, on the tile views of run 008)
taken through the swap stage of commit 1c2997a (``flow/common/extract.tcl``
and ``flow/common/swap.tcl``, top settings SWAP_CELLS = ``*_ASAP7_75t_SL``,
setup margin 30 ps, hold margin 10 ps, five threads) and then the final
and GDS stages. Each stage ran by its own recipe in
``flow/common/stages.mk``, but invoked directly, not by make: the flow
changes since run 012 (commits fdb048b to 1c2997a) change every stage's
input hash, so make would rebuild the top from its scan stage, about four
hours, which this session did not do. The swap stage timed the tiles by
run 008's views, as run 012 was built; the final stage, the GDS and the
sign-off run read the tile of run 015 (the same LEF, pins and outline,
with 828 cells of other thresholds inside).

So this run is not yet what ``make top-gds`` gives from a clean
checkout: that rebuild would take the tile of run 015's views from its
placement on.

.. image:: images/016_top_final.png

Drawn by ``flow/common/picture.py`` from ``build/gbp_top/final/final.odb``.
Flops are blue, SLVT cells orange, clock cells green.

The stage
---------

Its summary (``build/gbp_top/swap/summary.txt``)::

  routed   slow  setup worst   -396.3 ps  total   -73526.3 ps  hold worst     13.1 ps
  routed   fast  setup worst     69.4 ps  total        0.0 ps  hold worst    -24.2 ps
  routed   electrical violations 311 (slew and capacitance, both corners)
  swapped  slow  setup worst   -116.2 ps  total    -2100.5 ps  hold worst     -7.4 ps
  swapped  fast  setup worst     90.2 ps  total        0.0 ps  hold worst    -24.2 ps
  swapped  electrical violations 200 (slew and capacitance, both corners)
  cells swapped 8763 (faster for setup 10436, slew drivers 98, slower for hold 872); ...

The stage took under five minutes (extraction included). SLVT is 6.79% of
the top's 71,474 standard cells afterwards (``make check-vt``; 0% before).

The worst path left in the flow's own timing (SS) is an east feeder's
result into the band's collector, ``u_feeder3.result_hold[265]`` to
``collector_message_data[265]``: every data cell is SLVT already, and two
BUFx2 wire buffers on the route across the channel take 219.2 ps and
165.8 ps. Only larger buffers and a new route mend it.

A first form of the stage, with the resizer's own threshold swap, took
the same database from -396.3 ps to -90.9 ps, but with 45 pin swaps and
with the detailed wires of the nets that it estimated taken away; it was
stopped and not used (run 015 gives the detail).

Sign-off
--------

``signoff run signoff/gbp_top.toml -j 6 --only size,placement,structure,
equiv,crossings,grid,parasitics,electrical,slack,corners,gatesim,macros,
power,lvs,ir,clocks,constrained,exceptions,sdc,routing,drc --record --out
build/signoff/gbp_top_016``: every group that judges the layout, DRC
included; lock, design, bench, coverage, mutants and rtl judge only the
RTL and its benches, which CI runs on every commit, and were left out
with levels and goals. It ended SIGNOFF
PARTIAL with 18 groups passing, DRC among them (the deck ran on 286 of
the die's 1,428 windows, 0 violations), LVS by connectivity, routing,
IR drop (1.11%) and power (155.9 mW in the top bench's workload, each
tile at its run's 10.1 mW), and slack, clocks and electrical open.

* slack (open): setup -165.8 ps at SS, ``scan_in[23]`` to
  ``reg_ack``'s scan input in the functional mode (496 of 23,767
  endpoints, -10.29 ns in all; run 012: -452.3 ps, 871, -96.4 ns); -31.9
  ps at TT on 4 endpoints (``fac_valid`` to ``fac_ready``). The flow's
  constraints time each scan input from the register clock as well and
  only into registers of the clock that it is timed from, while the
  functional mode of the sign-off configuration times every scan input
  from the core clock. Hold -23.2 ps at FF on 6 endpoints
  (``u_core_regs.sweeps_done[10]`` to ``u_reg_port.read_hold[10]``,
  unchanged); -7.4 ps at SS and -4.1 ps at TT on one scan path,
  ``u_scheduler.selected_edge[5]`` to ``u_scheduler.window[7][1]``'s scan
  input, a direct flop-to-flop path whose launching flop the swap
  stage's setup pass made SLVT (the hold pass swaps only cells between
  flops, and there are none); shift-mode output hold -171.5 ps at SS on
  ``scan_out[23]`` (unchanged).
* electrical (open): 200 pins over the slew limit at SS, 90 at TT, 67 at
  FF, worst 2.124 ns at ``_51598_/B`` (run 012: 311, 101, 68).
* clocks (open, unchanged): port skew 121.7 ps at SS, clock slew 219.0 ps
  at TT on 62 pins.
* Every other group run passed.

Own checks on the same layout: ``make check-flat-timing`` fails with
setup -151.0 ps at SS and hold -7.4 ps at SS and -23.2 ps at FF (the
tiles' own paths end at +30.5 ps setup and +23.0 ps hold at SS), with
the feeder groups' reset registers up to 221.8 ps off the tile flops
that they drive at SS (feeder 3 to tile 7); the scan shift simulation
passes (152 chains, 47,764 flops, 891 shift cycles); SLVT 6.79%.
