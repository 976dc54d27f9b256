Tile clock tree and routing
===========================

The tile from RTL at commit 2d20dd2 (the RTL of ed5b07a), taken through the
new stages with ``make tile-final THREADS=8``: clock tree with repair on the
tree's port budgets, global route with repair, a fresh global route and
detailed route, fill and extraction. Three attempts at global routing
failed before this one, and each decided a change to the flow.

.. image:: images/004_tile_route.png

The tile after global-route repair, before fill. Flops are blue, clock
gates green, SLVT cells orange. The register file's words take the middle
and south, the two FMS cells the west and east of the north half and the
reciprocal the middle of it.

Global routing
--------------

The first attempt held back half of M2 and M3 and a quarter of M4 and M5,
and gave the clock nets the tree builder's double-spacing rule. It did not
converge::

  [INFO GRT-0102] Start extra iteration 49/50
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_beat_clk
  [INFO GRT-0102] Start extra iteration 1/50

Each clock net whose rule the router relaxed restarted its 50 overflow
iterations, and after 20 minutes it was still going. A probe of five
iterations without the rules showed the cause of the overflow itself::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  M2      173520     114671   66.09%      7 /  1 / 1971
  M4      264344     153665   58.13%      4 /  1 / 2583
  Total   945506     526709   55.71%      13 / 7 / 5268

All 3,440 overflowing edges lay in the middle 60 um of the tile's width,
over the schedule words and the reciprocal, with the outer thirds free.
Global placement had spread cells by density alone, which routability did
not drive because the placer's router saw no adjustments.

Changes, all in this run:

* Global placement is routability-driven and reads the router's layer
  adjustments.
* Every layer keeps back a quarter, the platform's own figure, instead of
  half of M2 and M3. With that and the rules cleared, five iterations left
  112 overflowing edges.
* The tree is built with ``-apply_ndr none``.
* The reroute after repair is a fresh global route in the detailed-route
  stage. The incremental reroute of the nets that legalisation had moved
  (5% of the wire length) was still in maze routing after 35 minutes.
* Both global routes stop their overflow iterations after 10 and leave the
  rest to the detailed router.

Results
-------

The detailed router ended with no violations in both routes that reached
it. The first was lost when fill stopped on LVT rows with no LVT filler
(DPL-0050), so the routed database is now written before fill, and fill
and decaps come in all three flavours. Figures below are from our own
final stage (OpenRCX with the kit's rules, both corners in one session)
and from run 006, the sign-off command on this layout.

=============================== ==================================
figure                          value
=============================== ==================================
global route overflow           0 (first route, 50 iterations)
detailed route violations       0 after 20 iterations
wire length                     324,541 um (M2 71k, M3 117k, M4 94k, M5 42k)
vias                            552,087
utilisation at global route     58.1 %
cells at global route           46,265 without taps and fill
LVT / RVT / SLVT                34.4 / 57.3 / 8.3 % (global route)
setup worst slack, SS           +9.7 ps at global route, -51.3 ps extracted
setup total negative slack, SS  -2,126.5 ps extracted
hold worst slack, SS / FF       -21.3 / -32.8 ps extracted
clock tree insertion            about 160 to 345 ps, gates early
=============================== ==================================

Worst setup path, extracted, SS (``build/gbp_tile/final/setup_slow.rpt``)::

  Startpoint: g_cell[0].u_fms.y[28]$_SDFF_PP1_
  Endpoint: g_cell[1].u_fms.fms_s1_shifted[41]$_DFF_P_
    -51.3   slack (VIOLATED)

Worst hold path, extracted, FF::

  Startpoint: g_cell[1].u_fms.fms_s3_normalized[6]$_SDFF_PN0_
  Endpoint: beat_value[106]$_DFF_P_  (SI pin)
  clock network delay 161.4 ps at the start, 242.0 ps at the end
    -32.8   slack (VIOLATED)

The hold misses are scan links between flops whose clock arrivals differ
by up to 80 ps. The chains were stitched by placement before the tree, so a
link may join a gated branch to a free one. Hold repair at global route had
left +10 ps, and the extracted clock wires moved the arrivals. The setup
misses are the FMS cells' feedback from one cell's result to the other's
first stage, where a hold buffer on a result flop's QN also lengthens the
functional path. Both call for a repair round on the extracted database
(an ECO stage) and, for the chains, reordering by clock leaf after the
tree.

The figures at the sign-off command's own extraction are in run 006.
