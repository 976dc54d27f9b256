Top placement with a placeholder tile
=====================================

The first placement of ``gbp_top``, run before the tile had an abstract. The
eight tiles were a placeholder LEF of the plan's first estimate (126.04 x
63.18 um, pins on one long edge) with no timing arcs, made in a scratch
build folder and not committed. So this run shows the floorplan and the
top's own paths, and nothing about paths into or out of the tiles.

.. image:: images/003_top_place.png

The store band holds the ten SRAMs in four columns along the west edge,
factor banks above message banks, with the two belief banks and the stream
logic at its south end. The tiles stand in four rows of two, rows 1 and 3
mirrored about x so that each pair of rows faces one feeder channel. The
feeder groups are placed by connectivity: 751 to 799 of each group's 808
cells landed in their own channel half. Placement regions for them failed in
global placement (negative region density) and were dropped.

============================ ========================
figure                       value
============================ ========================
die                          367.52 x 294.03 um
band width                   104.22 um
channels C12, C34 / C23      9.99 / 3.78 um
setup worst slack, SS / FF   -79.5 / +160.8 ps
hold worst slack, SS / FF    +33.8 / +9.8 ps
cells without taps           48,863
LVT / RVT / SLVT             26.1 / 73.9 / 0 %
============================ ========================

The one failing endpoint runs from a feeder's result-valid register through
the 288-bit result select of the result collector, about 200 um away in the
band. The fix belongs in the RTL: a register stage where the four feeders'
result buses enter the band.

The real tile is 144.29 x 73.44 um (run 002), so the die grows to about
400 x 320 um once its abstract is used.
