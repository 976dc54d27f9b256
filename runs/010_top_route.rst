Top with registered stream pins and feeder registers at the tile pins
=====================================================================

The top from RTL at commit 3e23e46 (factor stream pin registers, a reset
register in each feeder group, each channel's results merged in the
channel) and the flow of commit 41c2eea, with the tile views of run 008,
by ``make top-drt THREADS=8``. The run reached a detailed route.

.. image:: images/010_top_cts.png

The top after the clock tree and its repair. Flops are blue, clock gates
and clock buffers green. The feeder registers now stand in rows along the
two channels, at the tile pins that they drive or read.

Before this run
---------------

Two experiments on the database of run 009, in a scratch folder, decided
the flow changes:

* The cells on the overflowing gcells of run 009's global route were
  mostly feeder nets: ``feeder_op_data`` (2,210 gcells) and the feeders'
  result merges (2,316), besides the band's bus and repeaters. Of each
  feeder group's 806 registers, 310 to 400 stood outside their channel
  (at the channel mouth, in the band and in the south strip), so their
  operand and result buses ran along the channels and over the tiles,
  where only M6 carries horizontal wires.
* A global route of run 009's tree with a tenth of M6 and M7 held back
  instead of a quarter overflowed 2,763 tracks instead of 7,277, still
  over the west tiles by the channel mouths.

The floorplan now fixes each feeder register at the x of its tile pins,
which lie at the same x on the two facing tiles, and placement releases
them for repair and legalisation. With them fixed, routability-driven
global placement reverted to its snapshot 18 times at a weighted
congestion of 1.31 and then diverged (overflow 0.6 after 4,000
iterations, stopped). Timing-driven placement alone converged in 390
iterations, and the top's global placement is now that.

Placement and clock tree
------------------------

=============================== ============== ==============
figure                          placement      clock tree
=============================== ============== ==============
setup worst slack, SS           +18.3 ps       -101.3 ps
setup total negative slack, SS  0              -13,656 ps
hold worst slack, SS / FF       +35.2 / +9.7   +10.0 / +9.1 ps
hold buffers                    3,547          10,615
cells without taps              55,357         63,637
utilisation, macros included    n/a            77.7 %
=============================== ============== ==============

Every feeder group has all its cells in its own channel (808 or 809 of
809). The registers of ``clk_core`` arrive at 671.7 ps on average, and
the ten SRAMs within -22.2 to +9.8 ps of that. Message bank 1, at
-22.2 ps with one delay buffer, is the one outside the chain's tolerance
of 10 ps. Worst setup paths after the tree, SS::

  scan_in[23] (in, clk_core) -> access_write (SI, clk_reg)          -101.3 ps
  bel_ready (in) -> bel_data[96] (output register)                   -77.7 ps

The first is an artefact of the flow's constraints, which leave
``scan_en`` free and so time the register clock's chain input from the
core clock's anchor against a clk_reg edge 1 ns later. Sign-off's shift
mode runs both clocks in phase at 100 MHz, and its functional mode holds
``scan_en`` low. The second is the belief stream's output register: its
256 load enables come from the ``bel_ready`` pin through two gates and a
buffer tree of four levels (420 ps), and the register's clock arrives
143 ps before the registers' mean, since it stands in the south strip
near the tree's root.

Of the 10,615 hold buffers, the largest groups lie on links from the
band's bus register into the record unit (656), inside feeder group 0
(468), from the record unit's belief outputs into the record unit (352)
and inside the result collector (290). The links were not traced
further.

Global route
------------

With the feeder registers at their pins, the global route overflowed
1,137 tracks on 980 horizontal gcell edges (7,277 in run 009). By 42 um
squares (lower-left corner in um; columns x, rows y)::

  y \ x    84   126   168   210   252   294   336
  294       0     0     0     3     0     1     0
  252       0     2    24    36    97     7     1
  210       0    16    27    59   113     9     0
  168       1     1     0     2     5     2     0
  126       0     0     0     6     1     0     0
   84       0     2    11    30   416    17     1
   42       0     0     0    21   192    17     0
    0       0     0     3     0     3    11     0

Most of what is left lies where C12 and C34 cross the channel between the
tile columns (x = 269 to 273 um), which the bus to the east feeder groups
and their merged result bus must pass, 800 wires in a channel that holds
about 480 horizontal tracks.

The top's global-route stage no longer repairs. Its first repair_design
pass had not ended after 20 minutes in this run, nor after 90 in run 009.
On the global routes, setup reads -410.9 ps at SS (the east feeders'
result registers to the band's collector, 300 um and more) and hold
-300.4 ps at FF (the band's bus register into feeder group 2's operand
registers, whose gated clock reads 300 ps later on global routes than at
placement).

Scan shift
----------

The project's scan shift simulation (``make check-scan
CHECK_SCAN_LEVEL=gbp_top CHECK_SCAN_DATABASE=build/gbp_top/cts/cts.odb
CHECK_SCAN_ARGS="--block gbp_tile=build/gbp_tile/final/final.odb"``) ran
on the clock tree's database with the routed tile of run 008 in every tile
slot, and passed: 152 chains (the top's 23 core chains of 395 or 396 flops
and its register-clock chain of 47, and the tiles' 128 of 301 or 302),
47,764 flops, 891 shift cycles at 10 ns. The SRAMs have no model in it and
stay unknown, and no chain passes through them. It was not run on a routed
top, whose detailed route adds no cells.

Four-state reset simulation of both levels on this RTL (``make
check-reset``) passed.

Detailed route
--------------

The detailed route (``make top-drt``, 8 threads) reran the global route
and began its passes at 18:25 by the stage log. Violations after each
pass, from ``build/gbp_top/drt/drt.log``::

  31,454  7,147  5,628  850  203  132  124  103  99  94  90  90  86
      86     85     85   85  130  119  112  111  107  104  96  94  138

The first pass took about 40 minutes and the later ones one or two each.
After the tenth pass the count stopped falling. All 111 violations of the
twentieth pass's report (``drc.rpt-20.rpt``) lie along the south edge of
row 4 (u_tile6 and u_tile7, y = 255.3 um): metal spacing and shorts on M5
and M6 between the tiles' operand and result pin nets and VSS or VDD.
The top's M6 grid puts a VSS strap at y = 255.249 to 255.537 um and a VDD
strap at 255.633 to 255.921 um, across the row's pin edge at 255.42 um,
which covers the pins' access from above there. That cause is read from
the positions alone and was not traced in the router. The other pin
edges lie 0.3 um (row 3) to 1.7 um from the nearest strap. The next
floorplan must keep the straps off every tile pin edge.

The route was still running at its 26th pass when this record was
committed. Its end, the extraction, GDS and the sign-off run of the top
are not part of this record.

Not checked
-----------

Routed timing and extraction, slew, antennas, the power grid's drop, DRC
and LVS, the views, flat timing, and every sign-off check of the top.
