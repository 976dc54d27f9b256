Top: register port, scheduler and collector changes through global route
=========================================================================

Run 029 takes the top's RTL of commit c1c02fc (register port fields taken
at the first edge of ``reg_req``, ``SCHED_WINDOW`` 20 and ``INFLIGHT_SLOTS``
15, registered operand selects in the result collector) from synthesis
through global route with ``make top-grt`` at four threads in a scratch
folder. The tile views are not the signed-off ones: they were written from
the tile's clock-tree stage of run 025 with placement estimates of its
wires, one corner a session (tile insertion delay 269.4 ps at SS against
352.9 ps in run 025's routed slow view), so every figure below is an
estimate on that abstract.

Placement
---------

With the scheduler change alone the placed top read setup -41.0 ps at SS,
with ideal clocks, and all 128 failing endpoints lay in the collector:
``stage_valid[3]`` decoded the adder's operand selects in the beat's own
cycle (300 ps through a BUFx16f and a BUFx12f to 96 bits) ahead of the
adder's first stage::

  u_result_collector.stage_valid[3]$_SDFF_PN0_ -> u_result_collector.g_lane[1].u_fms.fms_s1_shifted[0]$_DFF_P_   -41.0 ps

The collector now registers those selects one stage ahead (commit
c1c02fc). The placement of the final netlist reads:

========================= ============ =========
figure                    before       run 029
========================= ============ =========
setup at SS, ps           -41.0        +21.3
failing endpoints at SS   128          0
hold at FF, ps (ideal)    -19.5        -19.5
cells                     57,446       57,317
utilisation               77.7%        77.7%
========================= ============ =========

Clock tree
----------

The designed tree set the register target at 569 ps at SS (tile clock
pins 299.6 ps). The 513 port registers lie within 18.2 ps of the mean
arrival of the 12,389 registers (571.1 ps). The stage then read setup
+17.1 ps at SS and hold -0.5 ps at FF on placement estimates, with 67,974
cells (78.6%), after adding 8,489 hold buffers at 3,935 endpoints::

  [INFO RSZ-0046] Found 3935 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 8489 hold buffers.

A scratch tally of the chain ends puts 3,511 of them before logic gates,
about 2,500 on scan inputs (``SI``) of band registers (record unit,
collector, belief and operand registers) and 683 on SRAM write-data
inputs. The scan inputs take them because the flow leaves ``scan_en``
free, so that shift paths get hold repair, and a shift path from a flop's
output to the next flop's ``SI`` is short. Whether stitching the chains by
clock unit would save them was not tried.

Global route
------------

The global route overflowed 171 tracks, all horizontal, nearly all at the
four channel mouths (sum of the congestion report by 20 um square):
48 at the C12 west mouth (x 140 to 160 um, y 80 to 120 um), 30 at the
C12 east mouth, 25 and 18 at the C34 mouths, the rest over the tiles
beside them. On the global routes the stage reads setup -303.3 ps at SS
(-51.5 ns in all) and hold -179.6 ps at SS and -210.3 ps at FF.

* Hold: a leaf of the collector's beat-1 sum gate
  (``clknet_3_3_0_u_result_collector.g_sum_beat[1].sum_clk``, 10
  registers over 46 x 28 um, 73.4 um of half perimeter beside the C12
  mouths) has guides mostly on M2 and M3 and reads 181.8 ps of wire
  delay and 547 ps of slew at FF, so its registers are clocked 289 ps
  after their neighbours of beat 0 and the shift path between them fails
  by 210.3 ps.
* Setup: ``record_belief_write`` into a belief SRAM's write data, through
  a placement buffer (BUFx3, 26 loads, 345.7 ps) and a NAND2x1 driving
  38.3 fF (625.6 ps of slew) towards the SRAM pins.

.. image:: images/029_top_grt.png
   :width: 600

The picture (global-route database) shows the band's logic packed into
its southern half around the C12 mouths and the lower SRAM tier, with the
northern half nearly empty.

A trial global route of the placed database (ideal clocks, the stage's
layer adjustments, ten overflow iterations, in a scratch session)
overflowed 79 tracks, 65 of them at the mouths, against 171 and 143 after
the tree. The tree and its 8,489 hold buffers, most of them on band
registers and SRAM inputs near the mouths, thus account for more than
half of the overflow.

Run 030: no hold margin before routing
--------------------------------------

Run 030 repeats run 029's clock tree and global route on the same
placement, in a scratch session with the stages' scripts, with the tree
stage's hold margin at 0 ps instead of 10 ps. Hold is repaired again on
the routed extraction with its own margins, so the buffers that the
margin adds on placement estimates buy nothing there but congestion.

============================== ========== ==========
figure                         run 029    run 030
============================== ========== ==========
hold endpoints repaired        3,935      2,608
hold buffers added             8,489      5,055
after the tree, setup at SS    +17.1      +17.1
after the tree, hold at FF     -0.5       -7.2
cells after the tree           67,974     64,540
overflow, tracks               171        105
at the mouths                  143        84
global route, setup at SS      -303.3     -259.7
total, ns                      -51.5      -33.9
global route, hold at FF       -210.3     -179.9
============================== ========== ==========

The flow now repairs hold to 0 ps at the top's tree stage (commit of this
record). Run 030's worst hold on the global routes is no longer a leaf:
``u_mouth2.operand_data[508]`` into ``u_feeder2.op_data[508]`` reads
-179.9 ps at FF because the feeder's clock arrives 238 ps after the
mouth's. The trunk's segment from the C12 node to the C34 node
(``clock_trunk_1`` into ``clock_trunk_2``) alone reads 148.6 ps at FF on
the global routes, for a net of 79.1 fF whose guides (mostly M5, about
466 um for 287.8 um of half perimeter) join the C12 node, both C12
mouth buffers, the spur and the C34 node. The tree stage balanced the
units on placement estimates with M5's resistance, and the band's units
leave the trunk at the C12 node while the C34 feeders pass that segment,
so its error on the routes goes straight into the skew between them. The
worst setup path is the collector's registered ``select_forward[0]``
into the adder's first stage (-259.7 ps at SS), which passed placement
and the tree; it was not traced further.

Not done: detailed routing (neither route is ready for it), balancing the
tree on global-route estimates or giving the trunk a wider rule, and any
change of the mouth region's placement density.
The next run should take the routed tile views of run 025.

Run 031: the signed-off tile's views
------------------------------------

Run 031 is the top built by make in the main build folder from synthesis
through global route (``make top-grt THREADS=4``, commit 91c72ee, the tree
stage's hold margin at 0 ps) on run 025's routed tile views (insertion
352.9 ps at SS). The tree set the register target at 641 ps at SS, and
the 513 port registers lie within 33.7 ps of the mean arrival. The tree
stage's hold repair stopped short this time::

  [INFO RSZ-0046] Found 2775 endpoints with hold violations.
  [WARNING RSZ-0066] Unable to repair all hold violations.
  [INFO RSZ-0032] Inserted 771 hold buffers.

============================== ========== ==========
figure                         run 030    run 031
============================== ========== ==========
placed setup at SS, ps         +21.3      +21.1
after the tree, setup at SS    +17.1      +17.2
after the tree, hold at FF     -7.2       -11.7
hold buffers at the tree       5,055      771
cells after the tree           64,540     65,379
overflow, tracks               105        87
at the mouths                  84         56
global route, setup at SS      -259.7     -260.5
total, ns                      -33.9      -19.3
global route, hold at FF       -179.9     -188.5
global route, hold at SS       -197.1     -215.5
============================== ========== ==========

Why the repair stopped after 771 buffers with -9.6 ps left was not
traced. The global route's misses have the same two causes as run 030's:

* Hold: ``u_mouth1.operand_data`` into ``u_feeder1.op_data`` (-188.5 ps at
  FF), the mouth's and the feeder's clock units parting on the global
  routes.
* Setup: the collector's registered ``select_forward[1]`` into the adder's
  first stage (-260.5 ps at SS). A placement buffer (BUFx2, 11 loads,
  44.9 fF) leaves 288.7 ps of slew on the select, the next OA22x2 takes
  349.0 ps, and the launch clock arrives 100.1 ps after the capture clock
  (666.4 against 566.3 ps).

.. image:: images/031_top_grt.png
   :width: 600

Not done: detailed routing, which these misses and the overflow rule out.
