Top rebuilt on the signed-off tile, with reworked clock leaves
=============================================================

The top rebuilt by make from its scan stage (``make top-gds top-views``,
commit ecd1905, RTL of commit 3e23e46) on the views of run 021's tile,
which the sign-off command passed. The build ran at ten threads up to
its global route and at fourteen from the detailed route on (make was
started again between the two stages; the thread count is no input of
any stage's hash). This record is written while the build runs, and
says which stages it had reached.

The changes
-----------

Since run 018 the top's clock tree stage (``flow/top/cts.tcl``) has:

* registers on trunk and repeater nets over 60 ps of clock slew at SS
  given a buffer of their own, and the SRAMs' delay chains of BUFx4
  (commit f44ae82);
* leaves of at most ten registers within 20 um (CTS_CLUSTER_SIZE and
  CTS_CLUSTER_DIAMETER, run 018: 20 within 30 um);
* a new section, leaf splits: the tree builder clusters registers only on
  clock nets of 200 sinks or more, and below that puts each leaf buffer
  at its H-tree branching point. On a scratch clock tree stage of this
  flow on run 019's tile views, the 19 registers of one leaf under the
  record unit's fourth slot gate (192 registers) lay within 3 by 10 um
  and their buffer 42 um east of them; run 018's routed top read up to
  249 ps of clock slew at TT on such leaves. A leaf buffer whose leaf
  has more than ten registers, or whose pins (its own included) span a
  half perimeter of more than 40 um, now moves with its dummy loads to
  the centre of its registers, which are first halved across their wider
  spread until each group fits, each further group getting a copy of the
  buffer on the same input net. The scratch stage reworked 92 leaves
  with 90 copies, and the longest leaf's half perimeter (driver
  included) went from 68.2 um to 39.7 um (a count of the leaf nets' pins
  in the placed database, made in a scratch session);
* the late-branch section takes a buffer for a branch only when its net
  feeds registers and nothing that carries the tree on: run 018's stage
  took a repeater with one register on its net for a branch of all the
  registers below it and put six delay buffers ahead of it.

Stages
------

=========== ============ ===============================================
stage       time         result
=========== ============ ===============================================
scan to pdn 4 minutes
gpl         10 minutes   checks pass
place       7 minutes    checks pass
cts         67 minutes   setup -33.0 ps (SS), hold +4.1 ps (FF) on
                         placement estimates; 77.8% utilisation; 89
                         leaves reworked with 91 copies
grt         30 minutes   setup -345.2 ps (SS), hold -354.0 ps (SS) and
                         -225.7 ps (FF) on global routes (the top is
                         not repaired there)
=========== ============ ===============================================

The global route's hold misses are all into the record unit's
``second_row`` registers under the fourth slot gate
(``build/gbp_top/grt/hold_slow.rpt``): their clock arrives at 1,120 ps at
SS against 636 ps at the registers that launch into them. The trace of
one such clock path through the global route's guides (a scratch script
on ``build/gbp_top/grt/grt.odb``) shows where: the gate (ICGx1, at
x = 42.6 um) drives the subtree's root buffer at x = 79.5 um over 196 um
of guides for 36 um of half perimeter, and the root's branch net, now
reaching the leaves that moved to their registers at x = 35 to 40 um,
has 260 um of guides for 71 um. The tree builder had put every buffer of
that subtree at x = 79.5 um, 40 um from the registers and the gate,
where the legaliser found room; the leaf rework moved the long wires of
the leaves one level up instead of removing them. A further change,
which moves each buffer of a gated subtree to the centre of its loads
from the deepest up, is being tried in a scratch build; it is not in
this run.

The detailed route (stage drt) took 114 minutes at fourteen threads
(part of it beside a CI run): 13 passes, 33,706 7,535 6,376 631 169 36 21
21 2 2 1 1 0 violations. Its global route left 1,164 gcell edges over
capacity (``build/gbp_top/drt/congestion.rpt``; run 018: 990).

.. image:: images/022_top_drt.png

The routed top (stage drt), drawn by ``flow/common/picture.py`` from
``build/gbp_top/drt/drt.odb``.

Routed and extracted, before the eco stage
------------------------------------------

The routed database was extracted and timed in scratch sessions, as for
run 018 (the flow's own extraction and constraints; slow and fast
corners in one session, the typical corner in one of its own):

=================================== ================ ================
figure                              run 018          this run
=================================== ================ ================
setup worst, SS                     -307.1 ps        -320.6 ps
setup total, SS                     -81.9 ns         -92.3 ns
hold worst, SS                      -89.4 ps         -195.3 ps
hold worst, FF                      -125.5 ps        -183.9 ps
register clock pins over 60 ps, TT  72 (304.8 ps)    2 (101.2 ps)
port registers over 50 ps, SS       76               24
port registers, range, SS           +115.6/-66.1 ps  +189.4/-77.7 ps
=================================== ================ ================

The clock slew of the leaves is mended: the two pins left over 60 ps at
TT are ``u_scheduler.group_select[0]`` (101.2 ps) and
``u_record_unit.beat_values[32]`` (68.6 ps), registers on inner nets of
the register clock's tree, which the trunk-register section passed on
the estimate. The hold misses are the record unit's ``second_row``
registers under the fourth slot gate, whose clock is late for the reason
above; the worst setup paths end in the result collector's first
multiply stage. Port registers are counted by each register's clock
arrival against the registers' mean at SS (the tiles' clock pins left
out); the three beat_values registers at +189.4 ps hang on one leaf of
the register clock's tree.

The routed lengths bear the trace out for this subtree: in
``build/gbp_top/drt/drt.odb`` the gate's output net is routed with
140.1 um of wire for its 36.3 um of half perimeter, and the branch net
``clknet_2_0_0`` of the subtree with 180.9 um for 70.8 um (a scratch
script summing each net's routed wire). The same count for feeder group
2's operand subtree, whose guides are also five times its half
perimeter, gives routes close to the half perimeter (73.4 um for 68.8,
84.7 for 61.2): a guide sum alone overstates a detour.

The eco stage
-------------

The eco stage's one round (``build/gbp_top/eco/round1/``) ran in this
session from its start, since the earlier session had ended during its
detailed route: 184 minutes at fourteen threads, about 20 of them for
the repair. On the routed database's own extraction (the flow's
constraints) the resizer buffered 712 nets over the slew limit (470
buffers, 258 cells resized), repaired setup from -203.8 to -57.2 ps on
its estimate (1,599 cells resized, 1,197 of them to another threshold,
104 buffers, 21 clones) and hold at FF from -225.0 to -59.2 ps with
2,750 hold buffers, stopping with RSZ-0064. Its summary
(``build/gbp_top/eco/summary.txt``)::

  routed   slow  setup worst   -320.6 ps  total   -92280.7 ps  hold worst   -195.3 ps
  routed   fast  setup worst     76.0 ps  total        0.0 ps  hold worst   -183.9 ps
  routed   electrical violations 1189 (slew and capacitance, both corners)
  repaired slow  setup worst    -57.2 ps  total    -5972.3 ps  hold worst     10.3 ps
  repaired fast  setup worst    169.5 ps  total        0.0 ps  hold worst    -59.2 ps
  repaired electrical violations 82 (slew and capacitance, both corners)
  cells new, resized or moved 9134; nets changed 16179

Every wire was then destroyed and the whole top routed again on a fresh
global route, which left 578 gcell edges over capacity
(``build/gbp_top/eco/round1/congestion.rpt``; the drt stage's: 1,164):
36 passes, from 48,484 violations after the first to none
after the last (the last nine passes on one short between two nets on
M2, in the west of the die, ran on one thread each).

.. image:: images/022_top_eco.png

The top after its eco stage, drawn by ``flow/common/picture.py`` from
``build/gbp_top/eco/eco.odb``.

The slew stage's extraction of that route (its round's
``summary.txt``)::

  routed   slow  setup worst   -305.2 ps  total   -38258.5 ps  hold worst     -7.5 ps
  routed   fast  setup worst     90.0 ps  total        0.0 ps  hold worst    -39.3 ps
  routed   electrical violations 320 (slew and capacitance, both corners)

The total negative slack fell from -92.3 to -38.3 ns and hold at FF from
-183.9 to -39.3 ps, but the worst setup slack came back to -305.2 ps:
the repair was judged on the old routes, and a route from scratch is a
new one. The worst paths on that extraction (a scratch session on
``build/gbp_top/eco/eco.odb`` with it, slow and fast corners, the flow's
constraints) run from the feeders' result registers over the band into
the collector's ``collector_message_data`` registers: the worst,
``u_feeder1.result_hold[265]`` to ``collector_message_data[265]``, spends
325 ps and 184 ps in the last two buffers of a BUFx12 repeater chain
(45 fF of wire on one of them), and its capturing clock arrives 161 ps
before the launching one (628.4 against 789.7 ps). Six of the seven
worst endpoints are such band bits; then the collector's first multiply
stage (-135.8 ps). The hold misses at FF are the record unit's
``beat_values`` registers (-39.3 ps at bit 197, down to -12.3 ps).

The slew stage
--------------

Its round split 340 nets with 389 buffers (BUFx4). Its first detailed
route stopped ten minutes into its first pass with DRT-1231 on two scan
enable pins of feeder group 2's flops (``u_feeder2.result_hold[26]`` and
``u_feeder2.op_data[192]``, nets not split), the trap that the sign-off
command's notes on closing describe for routes after an ECO. The stage
now destroys the wires of the nets that the router names and routes
again (commit af4cdfe). That retry worked, and the route converged to
two spacing violations on M2 in its tenth pass, but the stage then
stopped with ODB-0269: the route's command had been passed to tee in
braces, which substitute nothing, so its DRC report path was the
literal ``$::env(STAGE_DIR)``. Commit 0ae4434 builds the command as a
list, and make started the stage again on it: the same DRT-1231 retry,
then 27 passes to no violation (the last eighteen on one or two), 69
minutes for the stage. Its summary (``build/gbp_top/slew/summary.txt``)::

  routed   slow  setup worst   -305.2 ps  total   -38258.5 ps  hold worst     -7.5 ps
  routed   fast  setup worst     90.0 ps  total        0.0 ps  hold worst    -39.3 ps
  routed   electrical violations 320 (slew and capacitance, both corners)
  buffers added 389 (BUFx4_ASAP7_75t_R); nets split 340
  rerouted slow  setup worst   -491.5 ps  total   -44889.3 ps  hold worst    -39.9 ps
  rerouted fast  setup worst     49.2 ps  total        0.0 ps  hold worst    -37.6 ps
  rerouted electrical violations 134 (slew and capacitance, both corners)

The split took the slew and capacitance violations from 320 to 134, and
setup at SS from -305.2 to -491.5 ps; which paths the new buffers or the
rerouted scan enable nets lengthened was not traced.

RTL-level sign-off groups
-------------------------

While the eco stage ran, ``signoff run signoff/gbp_top.toml --only
lock,design,bench,coverage,mutants -j 6 --out
build/signoff/gbp_top_022_rtl`` (commit ea933eb) passed all five groups
(SIGNOFF PARTIAL): the bench's sweep takes 1,536 cycles, the benches
cover 99.85% of lines and 99.38% of branches, and they catch 29 of 30
mutants and 20 of 20 in control logic (the survivor: feeder 0's
``op_valid[0]`` stuck at 1). These groups read the RTL only, so they
stand for this run's layout too.

State at this commit
--------------------

The swap stage (about six minutes, extraction included) then repaired
setup by threshold swaps alone (``build/gbp_top/swap/summary.txt``)::

  swapped  slow  setup worst   -137.0 ps  total     -655.2 ps  hold worst    -39.9 ps
  swapped  fast  setup worst     84.4 ps  total        0.0 ps  hold worst    -37.6 ps
  swapped  electrical violations 79 (slew and capacitance, both corners)
  cells swapped 6898 (faster for setup 7264, slew drivers 41, slower for hold 276; flops kept for hold 32); no cell moved, resized, added or reconnected, no wire lost

The final stage had written its database, DEF and netlist when the
session that ran it ended, but not its SPEF. In the next session the
final stage was run again by make (its database removed first), then
the GDS and views stages (``make top-gds top-views THREADS=14``, commit
7ad1d11). The final stage reports 72,101 cells (no taps), SLVT 4.3%,
108,616.5 um2 of cells with the tiles, SRAMs and taps (no fill) and
78.3% utilisation.

.. image:: images/022_top_final.png

The final top, drawn by ``flow/common/picture.py`` from
``build/gbp_top/final/final.odb``.

Sign-off run
------------

``signoff run signoff/gbp_top.toml -j 8 --record --out
build/signoff/gbp_top_022`` (commit 7ad1d11, tile of run 021), the whole
run, in about 95 minutes, of which DRC took 5,261 s::

  OPEN  slack        28 of 36 items passed, 829 s
        fail setup/func/SS: -0.137 ns (at least 0), u_feeder1.result_hold[276]$_DFF_P_/QN to collector_message_data[276]$_DFF_P_/D; 173 of 23767 endpoints miss, by 1.766 ns in all
        fail output_setup/func/SS: -0.085524 ns (at least 0), fac_ready$_SDFF_PN0_/QN to fac_ready; 1 of 257 endpoints miss, by 0.08552 ns in all
        fail hold/func/SS: -0.039884 ns (at least 0), u_record_unit.beat_values[218]$_DFF_P_/QN to u_record_unit.second_row[346]$_DFF_P_/D; 6 of 23762 endpoints miss, by 0.09867 ns in all
        fail hold/func/FF: -0.011163 ns (at least 0), ... 68 of 23762 endpoints miss, by 0.2415 ns in all
  OPEN  clocks       11 of 16 items passed, 1844 s
        fail port_skew/func/SS/clk_core: 0.16915 ns (at most 0.05), u_record_unit.beat_values[199]$_DFF_P_/CLK at 0.8689, mean 0.6998; 41 of 529 port registers over
        fail slew/func/TT: 103.64 ps (at most 60), u_scheduler.group_select[0]$_SDFF_PN0_/CLK; 2 of 9148 pins over
  OPEN  electrical   7 of 13 items passed, 819 s
        fail slew/func/SS: 79 pins over; worst slew_buffer_298/A 0.6283 ns (at most 0.32), slew_buffer_30/A 0.5718 ns (at most 0.32)
  FAIL  crossings    8 of 9 items passed, 167 s
        fail other/access_data*: access_data*, scan_out*: matches no crossing that an earlier entry has not taken
  PASS  drc          3 of 3 items passed, 5261 s
        note: the deck ran on 286 of the die's 1428 windows; --seed draws others
  FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row gbp_top:levels: remove the row
  SIGNOFF FAIL gbp_top (not signed off): 24 passed; failed: crossings, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed: lock, size, placement, design, structure,
grid, equiv, bench, parasitics, gatesim, corners, coverage, macros,
power (157.9 mW in the top bench's workload, each tile at its run's
10.12 mW), IR drop, LVS by connectivity, exceptions, constrained, sdc,
mutants (29 of 30, 20 of 20), routing, rtl and goals. The sign-off
figures match the flow's own after the swap stage (setup -137.0 ps at
SS on both; hold at SS -39.9 ps on both), except hold at FF, -11.2 ps
against the flow's -37.6 ps (not traced).

Two failures were of the configuration and the pending list, not of the
layout. The crossings entry from ``access_data*`` to ``scan_out*`` dated
from constraints that timed ``scan_out[23]`` from the core clock; since
the register clock's chain ends there and the port is timed from that
clock, the path is no crossing. Commit 56bc41d removes the entry, and
``--only crossings`` then passes (8 of 8). The levels row named the
tile's last failing run; the tile passes since run 021, and the row is
removed.

The electrical misses are mostly of the slew stage's own making. On the
flow's extraction after the swap stage (a scratch script on
``build/gbp_top/swap/swap.odb``) the 79 pins lie on 54 nets: four clock
nets, and 50 signal nets of which 49 are halves of nets that the slew
stage split, routed at 2.6 to 10.8 times their pins' half perimeter.
``net23341``, from ``place23342`` (BUFx3) to ``slew_buffer_298``, has
370.6 um of wire for 50.5 um, and its stored guides span the same box,
158 um high for two pins at one height. Of the 389 slew buffers, 183
were placed more than 10 um from the point that the stage chose (up to
38.2 um); whether a macro or full rows lay at those points was not
checked. The worst setup path runs through one of these halves as well:
``slew_buffer_14`` (BUFx4) drives 45.9 fF in the band's repeater chain
(181.4 ps), and the next net, 224.4 um of wire for 48.0 um, takes 261.3
ps.

Own checks on this layout:

* ``make check-flat-timing`` fails: setup -136.0 ps at SS, hold -39.9 ps
  at SS and -20.9 ps at FF; the tiles' own paths end at +31.7 ps setup
  and +24.8 ps hold at SS, but for tile 0's scan input path from
  ``scan_in[38]`` to ``u_tile0/beat_value[420]`` (-97.1 ps at SS in
  the functional mode). The feeders' clock arrives up to 281.6 ps
  apart within a group (feeder 3) and up to 254.5 ps off the tiles'
  at a boundary.
* ``make check-scan-top`` passes: 152 chains, 47,764 flops, the longest
  396, 891 shift cycles.
* ``make check-vt``: SLVT 4.31% of the top's 72,083 cells, 8.54% of the
  tile's.

Every miss stands in ``signoff/pending`` with run 022's figures.
