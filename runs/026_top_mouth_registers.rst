Top: channel-mouth registers on the revised floorplan
=====================================================

Runs 026 and 027 take the top's RTL with the channel-mouth stage (commit
c6a4241, review case R3-1) from synthesis through placement on floorplan
revision 2, with run 021's tile views, and judge each placement by a
trial global route (ideal clocks, the flow's layer adjustments, ten
overflow iterations). Synthesis kept ``gbp_channel_mouth`` as a module
(``SYNTH_KEEP``), so the floorplan finds the 808 registers of each mouth
by name. Both builds ran in scratch folders with ``make top-place``.

Run 026: mouth registers in a block
-----------------------------------

The floorplan fixed each mouth's registers at 60% of every row across the
whole edge strip (18.25 um), in the rows nearest the channel, which made
a block 27 um tall::

  floorplan: 808 mouth registers of u_mouth0 fixed in the west strip, x 146.472 to 164.725 um, y 76.140 to 103.410 um

Placement read setup +14.5 ps at SS and hold +9.5 ps at FF, with 60,939
cells at 77.8% of the free area. The trial global route overflowed 1,380
tracks, against 302 for run 024's netlist without the mouth stage::

  M2             1124596        287607           25.57%             3 /  0 / 210
  M4             1121037        275056           24.54%             3 /  0 / 210
  M6             1813843        536611           29.58%             3 /  0 / 960
  Total          9954828       2519335           25.31%             9 /  0 / 1380

By region, 909 tracks overflowed over the tiles beside the mouths and
439 at the mouths, all of them horizontal, most around the C12 east mouth
(x 260 to 300 um, y 70 to 110 um). Each block's 800 bus wires to its
feeder group leave it within 27 um of height, while only the channel's
9.99 um offers M2 and M4, so most of them climb to M6 over the tiles
right at the band edge, and the band strip has too few vertical tracks
there to spread them. Run 024's netlist reached the same channels from
the operand register inside the band, over the SRAM tier on M6, already
spread over the tier's 84 um of height.

A second trial with the layer adjustments derived in the specification
(M4 0.56, M5 0.14, M6 0.13, M7 0.11) overflowed 1,584 tracks, and the
flow keeps its adjustments.

Run 027: mouth registers along the band edge
--------------------------------------------

The mouth registers now take only the 7 um of the edge strip next to the
band edge (``MOUTH_WIDTH``), still at 60% of each row, so that a mouth's
registers stand 73 um tall across its channel and their wires leave over
the height of M6 above both tiles beside it::

  floorplan: 808 mouth registers of u_mouth0 fixed in the west strip, x 146.472 to 153.472 um, y 53.190 to 126.090 um

========================= ========= =========
figure                    run 026   run 027
========================= ========= =========
placed setup at SS, ps    +14.5     +20.8
placed hold at FF, ps     +9.5      +9.4
cells                     60,939    61,379
overflow, tracks          1,380     74
on M2                     210       10
on M4                     210       25
on M6                     960       39
at the mouths             439       41
over the tiles            909       33
========================= ========= =========

.. image:: images/027_top_place.png
   :width: 600

Run 027 keeps the setting. With each block 73 um tall, 440 to 444 of a
mouth's 808 registers lie within 20 um of the mouth's centre (the
placement stage's count), so a segment from a mouth register to the
farthest feeder register is about one tile length and up to 36 um more.

Clock tree of run 027
---------------------

The clock tree stage of commit daead8c (the designed trunk and branches,
``flow/top/cts.tcl``) ran on run 027's placement with ``make top-cts`` at
four threads in 46 minutes::

  cts: tile insertion delay 350.3 ps at SS
  cts: trunk at x = 209.4 um, nodes at y = 2.3, 90.0, 250.0 um
  [INFO RSZ-0032] Inserted 7986 hold buffers.

The stage's arrival report (``cts/arrivals.rpt``) gives the tiles' clock
pins at 278.2 to 283.0 ps at SS against a target of 284.7 ps, and the 69
units of registers, clock gates and SRAMs at means of 617.5 to 654.0 ps
against 635 ps (the feeders' result gates 20 ps earlier), with single
pins from 590.6 to 668.1 ps. The three port units (513 pins) lie at
632.4 to 645.2 ps.

========================= =========
figure                    run 027
========================= =========
setup at SS, ps           +4.3
hold at FF, ps            +4.9
hold at SS, ps            +10.8
cells                     71,535
utilisation               78.8%
========================= =========

The stage's repair added 7,986 hold buffers to the 4,030 of the placement
stage. Counted by the pin at the end of each chain of the 12,023 (a
scratch script on ``cts.odb``), the largest groups end on:

======================================================= =======
endpoint                                                buffers
======================================================= =======
feeders' result registers (``u_feeder*.result_data``)   1,421
factor-store SRAM inputs                                576
record unit's beat, first-row and second-row registers  594
``record_belief_data``                                  246
``bus_data`` (the operand register)                     232
message-store SRAM inputs                               213
feeders' operand registers                              416
======================================================= =======

Why the tiles' results still take hold buffers with the feeders' result
registers clocked 20 ps ahead of the tiles' port registers was not
traced, nor the rest. They set the next work before a detailed route.

Global route of run 027
-----------------------

The global-route stage (``make top-grt``, eight threads, no repair on the
top) routed the clock tree stage's database::

  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

It overflowed 175 tracks, all horizontal: 82 at the C12 mouths, 39 at the
C34 mouths, 49 over the tiles and 5 in the C34 channel halves (a scratch
count by region of ``grt/congestion.rpt``). The trial route of the same
placement with ideal clocks had 74; the tree, the delay buffers and the
hold buffers added the rest. On the global routes the stage's report
reads setup -243.7 ps at SS (-44.9 ns in all) and hold -89.5 ps at SS and
-110.6 ps at FF. The worst setup path runs inside the result collector,
from ``stage_forward[2]`` through a BUFx6f with 36 loads (61.0 fF) into an
AO21x1 that takes 382.5 ps, with its launch clock 81 ps later than its
capture clock (674.7 against 593.7 ps). The route is not ready for
detailed routing.

Placement without hold repair (run 028)
---------------------------------------

With ideal clocks a tile's outputs arrive without the tile's own
insertion delay, so placement put hold buffers on the tiles' results into
the feeders that the propagated clocks do not need: after run 027's tree,
``u_tile3/res_data[172]`` into ``u_feeder1.result_data[172]`` has +54.1 ps
of hold at FF without any buffer, and the ports' inputs take their hold
buffers at the tree stage, against the clock arrivals they really see
(``fac_data[242]`` into the record unit: reference register at 402.9 ps,
capture clock at 428.3 ps at FF). The placement stage now repairs setup
only (commit of this record). Run 028 repeated run 027's placement so:
setup +20.8 ps at SS as before, hold -39.5 ps at FF before the tree, and
57,342 cells against 61,379. Its clock tree stage (``make top-cts``, four
threads) then read setup +1.1 ps at SS and hold +3.8 ps at FF, with
69,178 cells against run 027's 71,535 and 9,619 hold buffers in all
against 12,023. None of the largest groups now ends on the feeders'
result registers; the SRAM inputs (975), the record unit's registers
(859) and the operand and belief registers of the band lead.

Not done in these runs: detailed routing and sign-off, and the routed
lengths of the bus nets that review case R3-1 asks for.
