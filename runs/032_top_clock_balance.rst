Run 032: top clock balance on the global routes
================================================

Run 032 is the top of run 031 (RTL of commit c1c02fc, run 025's routed
tile views, floorplan revision 2) taken on from its clock tree stage in
the main build folder, with the global-route stage's new clock balance
(``flow/top/balance.tcl``) and a detailed-route stage that follows the
global route's guides (``flow/top/drt.tcl``), on the flow of commit
5e1f7da.

Cause
-----

Run 031's global route read hold -188.5 ps at FF and setup -260.5 ps at
SS, and both worst paths ran between clock units that the tree stage had
balanced on placement estimates. Each unit's mean arrival at SS, timed
on the placement estimate and on the global routes of run 031's
database (scratch sessions, one corner loaded):

============================= ========= ============ ======
pin                           placement global route change
============================= ========= ============ ======
``clock_feeder0_channel/A``   223.2     327.1        +103.9
``clock_feeder0/A``           354.1     467.3        +113.2
``clock_feeder0_registers_0`` 627.3     891.1        +263.9
``clock_feeder1_registers_1`` 608.0     749.0        +141.1
``clock_feeder2_registers_0`` 686.3     794.9        +108.6
``clock_band_registers_0``    651.2     599.9        -51.3
``clock_port_registers_0``    560.8     554.0        -6.9
============================= ========= ============ ======

The largest single errors are the feeder branch nets, driven by a
BUFx12 at each channel mouth. ``clock_feeder0`` (4 pins, 78.8 um of half
perimeter) reads 22.0 ps of wire delay on the estimate and 129.5 ps on
the global routes, ``clock_feeder1`` 13.3 and 103.2 ps: the global router
takes them around the mouths, where M4 and M6 are full, on about 340 um
of guides. The band's nets, routed on M6 with less resistance than the
estimate's M5, came out up to 40 ps faster. A trial with the clock layer
range M4 to M7 and one with M2 to M7 (scratch global routes of run 031's
tree stage) read hold -171.9 and -232.1 ps at FF and overflowed 256 and
95 tracks, so the layer range is not the cure.

Balance on the global routes
----------------------------

The global-route stage now ends by measuring each unit of the tree stage
again on the global routes (estimate_parasitics -global_routing) and
bringing it back to one target: delay buffers are added ahead of a unit
that is early, and the tree stage's own delay buffers are removed ahead
of one that is late, from the top down (channel buffer, the tiles' pins,
branch buffer, group root, the unit's own pin), with an incremental
global route of the changed nets after each round. The target is the
median unit's arrival, unless a unit with all the delay buffers on its
way removed would still arrive later. The balance runs in a session of
its own on the guides that the global route wrote: in the global route's
own session the first incremental round had not ended after 20 minutes
(stopped), while from the database each round took about a minute.

Since the clock tree stage reproduced run 031's figures exactly (setup
+17.2 ps at SS, hold -11.7 ps at FF, target 641 ps) and the stopped
stage's global route printed run 031's figures before its balance, run
031's global-route database served as the stage's ``route.odb``; the
balance session then ran as the stage runs it (``THREADS=4``).

The balance set the register target at 756 ps at SS (median unit
682.5 ps; ``u_feeder2.u_result_gate``'s unit, with all its delay buffers
removed, would still arrive at 755.1 ps), 115 ps later than the tree
stage's. Three rounds:

===== ============ ============= =============== =========================
round pins changed buffers added buffers removed farthest unit from target
===== ============ ============= =============== =========================
start                                            201.8 ps
1     68           161           18              248.3 ps
2     60           91            2               42.8 ps
3     45           43            2               18.6 ps
===== ============ ============= =============== =========================

The first round overshoots because the channel buffer's common shift
takes the latest feeder unit back, and the tiles' pins then take at most
six buffers a round. A fourth round stopped with EST-0104 (inconsistent
parasitics state) in a scratch session, so the flow stops after three.

================================ ========== ==========
figure, on the global routes     run 031    run 032
================================ ========== ==========
units' farthest mean from target 201.8      18.6
setup at SS, ps                  -260.5     -280.6
total, ns                        -19.3      -26.7
hold at FF, ps                   -188.5     -73.6
hold at SS, ps                   -215.5     -67.8
cells (no taps)                  65,379     65,652
overflow, tracks                 87         not reported
================================ ========== ==========

The incremental rounds print no overflow and write no congestion report;
every net has guides afterwards (a scratch count over the database).

What is left:

* Hold: ``u_result_collector.g_lane[0].u_fms.fms_s3_normalized[6]``
  into ``u_record_unit.second_row[17]`` (-73.6 ps at FF), clocked at
  405.1 and 538.3 ps. The units' means agree now, but inside a unit the
  tree builder's leaves route on M2 and M3 (the global router keeps the
  clock layer range for nets without a register), and units spread by up
  to 118.3 ps at SS (the operand sequencer's bus gate, 705.6 to
  823.9 ps).
* Setup: the collector's ``select_forward[1]`` into the adder's first
  stage (-280.6 ps at SS), as in run 031: a placement buffer (BUFx2, 11
  loads, 44.9 fF) leaves 288.7 ps of slew, the next OA22x2 takes
  349.0 ps, and the launch clock (764.7 ps, late derate) is 115.3 ps
  after the capture clock (649.4 ps, early derate). Without the 5%
  derates the two clocks lie about 45 ps apart, and the reconvergence
  credit gives back 28.2 ps.

A balance of each leaf buffer's registers as a part of its unit (a
scratch session on the same ``route.odb``, three rounds) added 3,268
delay buffers and removed 137, left leaves up to 90.8 ps from the target,
and read setup -340.7 ps at SS (-43.0 ns in all) and hold -61.6 ps at FF
and -87.8 ps at SS on the global routes. It is not in the flow.

Timed with ideal clocks on the same global routes (a scratch session on
the stage's database), the top has 731 hold endpoints failing at FF
(-9.3 ns in all, worst -39.3 ps) and 84 setup endpoints at SS (-9.6 ns,
worst -191.4 ps), against 2,491 (-34.5 ns) and 725 (-26.6 ns) with the
propagated tree. Most of the remaining misses thus still come from the
clock: the spread inside units and the 5% derates on an insertion of
about 750 ps.

Detailed route
--------------

The detailed route (``make top-drt THREADS=12``) followed the global
route stage's guides, with no global route of its own. It took 139
minutes: 35,173 violations after the first pass, 25 after the eighth,
and a single one from the nineteenth pass on, which the router's last 33
passes did not remove (``build/gbp_top/drt/drc.rpt``)::

  violation type: Metal Spacing
    srcs: net:mouth_operand_data\[1936\] inst:u_tile7
    bbox = (274.3070, 266.5260) - (274.3200, 266.5440) on Layer M2

a mouth operand wire 13 nm from tile 7's obstruction at its west edge.
The antenna check found no violation. Wire: 1,530,931 um (M2 166,135,
M3 303,190, M4 195,914, M5 265,989, M6 281,338, M7 318,361), 847,566
vias.

.. image:: images/032_top_drt.png
   :width: 600

The routed top (stage drt), drawn by ``flow/common/picture.py`` from
``build/gbp_top/drt/drt.odb``.

Extraction and net names
------------------------

The extraction of the routed database (the slew stage's, in the flow's
own rules) first read setup -282.5 ps at SS (-25.5 ns in all), hold
-84.4 ps at SS and -78.5 ps at FF, and 1,717 slew and capacitance
violations, but reading its SPEF gave over a thousand STA-1652 warnings
(``pin clock_trunk_1:82 not found``). The tree stage names a trunk,
branch or group-root buffer and the net that it drives alike, and the
balance's uniquified delay buffers and their nets can meet in name too:
511 clock nets share a name with an instance, so a SPEF node of such a
net resolves to the instance, which has no such pin, and the reader drops
the node with its resistors and capacitance. With those nets renamed in a
scratch copy of the routed database and extracted again, the same
database reads:

=================== ================ ==============
figure              nodes dropped    nets renamed
=================== ================ ==============
setup at SS, ps     -282.5           -298.8
total at SS, ns     -25.5            -28.9
hold at SS, ps      -84.4            -81.2
hold at FF, ps      -78.5            -79.2
=================== ================ ==============

The top's eco stage now renames every net that shares an instance's name
(``flow/top/eco.tcl``, 511 nets on this database) before any extraction,
and repairs nothing: a repair there would need a fresh global route of
the whole top, which takes the clock nets another way than the balanced
guides. No earlier run of this tree reached an extraction (runs 027 to
031 stopped at global route, whose estimates read no SPEF). Whether names
met in the routed runs on the first floorplan (022 and 023) was not
checked.

Worst paths on the first extraction (scratch report): setup, the
collector's ``select_forward[1]`` into ``g_lane[0].u_fms.fms_s1_increment``
(-282.5 ps at SS); hold at FF, ``bus_data[123]`` into
``record_belief_data[1]`` (-78.5 ps); hold at SS,
``u_feeder2.result_data[273]`` into ``u_mouth2.result_data[273]``
(-84.4 ps).

Not done in this run: the slew, swap, fix and final stages, the sign-off
run, flat timing and the top's own checks.

