Top repaired on its routed extraction
=====================================

The top from RTL at commit 3e23e46 and the flow of commit dc1c39a, by
``make top-gds THREADS=8``, on the tile of run 008 (rebuilt unchanged in
run 011; its views and GDS were in the build folder and were not redone).
Against run 011 the flow adds three things:

* a tie cell for each constant input before global placement
  (``repair_tie_fanout -separation 0``; 1,083 tie cells of fanout one,
  where one tie-low cell drove 1,059 inputs);
* macro clusters of the tree builder of at most four sinks within 50 um
  (it had clustered up to four within 288.6 um);
* repair on the routed database's own extraction (the eco stage, until now
  skipped for the top), with the changed nets' guides from a fresh global
  route of the whole top (``ECO_GUIDES = fresh``), then a new detailed
  route from those guides.

The run began on the flow of commit 07fd811. Its make processes were
stopped during the detailed route (the router's own process went on and
wrote its database) and make was started again on commit dc1c39a once it
had, so that the eco stage ran with ``ECO_GUIDES = fresh``. The stages
before it have the same inputs at both commits, and make redid none of
them.

.. image:: images/012_top_final.png

The routed top: the SRAM band on the west, eight tiles in four rows of
two, the feeder registers in rows along the two channels. Flops are blue,
clock gates and clock buffers green; fill is not drawn. Drawn by
``flow/common/picture.py`` from ``build/gbp_top/final/final.odb``.

Flow figures
------------

=============================== ========= ============ ============= ============= ============
figure                          placement clock tree   global route  detailed      final
                                                                     route         (after eco)
=============================== ========= ============ ============= ============= ============
setup worst slack, SS           +21.3 ps  -95.4 ps     -271.5 ps     -312.3 ps     -396.3 ps
setup total negative slack, SS  0         -26,031 ps   -108,802 ps   -103,064 ps   -73,636 ps
hold worst slack, SS            +34.6 ps  +8.8 ps      -197.8 ps     -95.1 ps      +13.1 ps
hold worst slack, FF            +9.1 ps   +8.0 ps      -213.0 ps     -102.5 ps     -24.2 ps
cells (no taps)                 56,040    64,518       64,518        64,518        71,492
=============================== ========= ============ ============= ============= ============

The detailed-route column is the eco stage's own extraction of the routed
database, before its repair; the others are each stage's report (run 011:
-603.8 ps setup, -146.4 ns TNS and -250.5 ps hold at FF at its end). The
cell area at the end is 108,380.0 um2 with taps and without fill, 78.1% of
the core with the macros.

* Tie cells: the global placement stage made 1,083 tie cells of fanout
  one. The routed database's own extraction counts 1,321 slew and
  capacitance violations at both corners before the eco repair (run 011's
  sign-off: 3,539 slew pins at SS alone, worst 28 ns).
* Clock tree: the 43 macro-tree sinks (8 tiles, 35 clock gates) now form
  15 clusters within 50 um (run 011: 11 within 288.6 um); after the
  tree setup was -218.2 ps before repair and -95.4 ps after it, and hold
  repair added 4,894 buffers (run 011: 117, stopped by RSZ-0064) and met
  hold on placement estimates.
* Global route: 1,150 tracks of overflow on 1,032 gcell edges (run 011:
  1,332 on 1,152).
* Detailed route: 59 minutes, violations after each pass
  32,454 6,999 5,813 606 137 40 35 25 0.
* Eco stage: on its extraction, repair_design inserted 448 buffers and
  setup repair resized 2,086 cells, taking setup to -134.3 ps on its own
  estimate; hold repair added 6,478 buffers and stopped at -28.2 ps at FF
  (RSZ-0064). 8,817 cells were new, resized or moved and 16,543 nets
  changed. The fresh global route left 674 tracks of overflow on 633 edges,
  and the new
  detailed route took 73 minutes: 44,977 10,509 8,857 1,429 446 131 56 26
  26 4 4 0.

So the eco stage halved hold and TNS but not setup: the repair saw -134.3 ps
on its estimate of the changed nets, and the new route, with 6,478 more
buffers among the band's rows, gave -396.3 ps. The worst paths at the end
(``build/gbp_top/final/setup_slow.rpt``) are the factor stream's inputs
into the record unit's pin registers, ``fac_data[183]`` to
``u_record_unit.beat_values[183]`` at -396.3 ps, and an east feeder's
result register into the band's collector (-376.4 ps); hold's worst is
``u_core_regs.sweeps_done[10]`` into the register port's read hold register
(-24.2 ps at FF).

Sign-off
--------

A partial run of the sign-off command on the final layout
(``signoff run signoff/gbp_top.toml --only <layout groups> --record --out
build/signoff/gbp_top_012``), leaving out the groups that judge only the
RTL and its benches (lock, design, bench, coverage, mutants, rtl, which CI
runs on every commit, on RTL unchanged since run 011) and DRC, to save
their 35 minutes. It ended SIGNOFF FAIL with 17 groups passing: gatesim,
size, equiv, structure, crossings, placement, macros, grid, routing, power,
ir, lvs, corners, parasitics, sdc, constrained and exceptions. Goals ended
in ERROR only because the run left out the bench, whose sweep-cycle figure
it compares. DRC was not run on this layout; the detailed router ended
with no violation.

* slack (open): setup -452.3 ps at SS (``fac_data[183]`` into
  ``u_record_unit.beat_values[183]``; 871 of 23,767 endpoints, -96.4 ns in
  all; run 011: -603.8 ps, 1,864 endpoints, -166.5 ns) and -130.5 ps at TT
  (27 endpoints); hold -23.2 ps at FF on 6 endpoints
  (``u_core_regs.sweeps_done[10]`` into ``u_reg_port.read_hold[10]``; run
  011: -255.0 ps); shift-mode output hold on ``scan_out[23]`` -171.5 ps at
  SS (run 011: -139.8 ps).
* clocks (open): port skew 121.7 ps at SS, 239 of 528 port registers over
  50 ps (run 011: 142.9 ps, 500 of 527), the farthest the record unit's
  pin register ``beat_values[177]``, 121.7 ps after the mean; clock slew 219.0 ps at TT on
  ``u_record_unit.second_row[259]``, 62 pins over 60 ps (run 011:
  449.8 ps, 69 pins).
* electrical (open): 311 pins over the 320 ps slew limit at SS, 101 at TT
  and 68 at FF, worst 2.121 ns at ``_51598_/B`` (run 011: 3,539 pins at
  SS, worst 28 ns); no capacitance or fanout miss.
* levels (open): the tile's own run is still open (run 008).
* Static IR drop 1.11% (VSS) and 1.01% (VDD) with ideal supplies on the M9
  pins; power 155.4 mW in the top bench's workload at TT, each tile at
  its own run's 10.09 mW; wire length 1,456,880 um; LVS by connectivity
  passes; 0 of 75,670 signal nets open.

The run wrote the top's figures to runs/signoff.csv (setup and hold slack,
cell area, power, wire length).

Own checks on the same layout: flat timing (``make check-flat-timing``)
fails with setup -437.5 ps at SS and hold -23.2 ps at FF; at the tile
boundary feeder group 3's reset registers are clocked up to 146.6 ps after
the tile flops that they drive (SS; run 011: 241.6 ps). The scan shift
simulation passes: 152 chains, 47,764 flops, 891 shift cycles.

Causes read from the reports
----------------------------

* The clock tree still sets most of what is open. The tree builder hangs
  the 35 clock gates on its macro tree with the tiles, and the gates'
  registers, balanced on placement estimates, land up to a few hundred
  picoseconds apart on routes: the feeder groups' clock nets in the
  channels are among the most crowded wires of the top (scratch
  measurements below). The port registers' spread (port skew), the
  setup of the factor stream's pin registers and of the east feeders'
  results into the band, and the boundary skew to the tiles all follow
  from it.
* Hold repair after the tree on placement estimates took 4,894 buffers,
  and the eco stage's hold repair another 6,478. Setup after the eco
  stage's new route (-396.3 ps in the flow's report) came out far worse
  than the repair's own estimate (-134.3 ps); which nets the new route
  lengthened was not traced.
* The 311 slew pins are the ends of routed detours and a few long nets
  that repair_design sees only by their estimate after it changes them,
  as on the tile.
Scratch experiments
-------------------

In /var/cache, on this run's placement or run 011's routed database; none
is committed unless said so.

* Repair on run 011's routed extraction (the eco stage's own steps, four
  threads): repair_design and setup repair took setup at SS from
  -603.8 ps to -26.0 ps (TNS -146.3 ns to -0.64 ns) in 15 minutes, and
  hold repair took hold at FF from -250.5 ps to -110.1 ps with 454
  buffers (RSZ-0064). The incremental global route that then gives the
  changed nets their guides had not ended after 25 minutes, in the global
  router's maze passes (read by a debugger's stack trace); a fresh global
  route of the same routed database took 9 seconds. Hence the eco stage's
  ECO_GUIDES = fresh for the top (commit dc1c39a).
* Clock wires on global routes against placement estimates (this run's
  placement, the committed tree builder settings, the stage delay of each
  of 928 clock nets): on average 2.6 ps longer on global routes, but the
  feeder groups' nets in the channels up to 187 ps longer
  (``clknet_1_1_0_u_feeder2.operand_clk``: 10.6 ps estimated, 197.8 ps
  routed, 14 loads within 64 um), and the gated roots of each feeder group
  (three loads within 62 um) 4 ps estimated against 40 to 85 ps routed.
  With the clock on M6 and M7 instead of M4 to M6, the worst of these fell
  to 92 ps and that channel net to 17.7 ps; the mean stayed at 2.0 ps.
* Balancing on global routes (a step after the tree: route the whole
  design globally, measure each clock gate's registers, each SRAM, each
  tile with its view's insertion delay, and the free registers; take out
  the tree builder's delay buffers above late groups and add buffers at
  early ones; route again and repeat): the worst group went from 200.3 ps
  off the registers' mean to 121.8 ps and 99.7 ps in two rounds, with the
  band's groups, the SRAMs and the tiles within 35 ps, but the feeder
  groups swung between rounds by up to 270 ps, since each fresh global
  route gives their channel clock nets other detours. Before repair on
  those routes: setup -376.7 ps, hold -260.5 ps at FF, the worst a scan
  link into a free register whose leaf (148.5 ps stage) sits far from the
  rest of the free registers' tree. Repair on global-route parasitics then
  stopped with EST-0104 after legalisation. Not committed.
* Clock gates cloned per 24 registers (33 gates into 479 clones) on one
  tree with the free registers, without the tree builder's insertion
  delay, and the tiles tapped on the tree like the SRAMs: the registers'
  mean was 516 ps on placement estimates and 628 ps on global routes, the
  groups spread from -118 ps to +305 ps, and the tiles could not be
  clocked their 356 ps insertion delay ahead (65 to 285 ps late). Setup
  -465.8 ps and hold -351.4 ps at FF on global routes. Set aside.
* Clock pins over 60 ps of slew on run 011's final layout (at SS, a
  superset of sign-off's typical-corner check): 75 pins, on a few nets: a
  free register of feeder group 3 on a repair buffer's long trunk net
  (454 ps), two free registers on inner nets of the register tree (297 and
  219 ps), and the leaves of the record unit's slot-3 gate (190 to 200 ps).
* The tile's repair on extracted wires run again on run 008's repaired
  tile: the second round's repair changed 39 cells and its route left
  setup at -40.2 ps on the flow's extraction (against -82.8 ps before the
  round; sign-off read run 008 12.6 ps worse than the flow), with 82 slew
  violations (96 before). Those slews are at the ends of routed detours
  that the repair's estimate of a changed net does not see.

RTL freeze
----------

RTL freeze is declared with this record at commit 3e23e46 (see the
README). Neither this run nor run 011 shows a miss that the RTL sets.

Not checked
-----------

DRC, and the RTL-level groups of the sign-off command, on this layout;
the top's timing views.
