Tile placement at 1.0 GHz
=========================

The whole tile, from RTL at commit ed5b07a, taken through our own stages to
detailed placement with ``make tile-place THREADS=4``. Scan flops, clock
gates, 5% derates and 30 ps of setup uncertainty are in; the clock is still
ideal.

.. image:: images/002_tile_place.png

Flops are blue, clock gates green, SLVT cells orange and the other cells
grey. The 839 signal pins are on the south edge. The port registers and the
working words sit along it, and the reciprocal and the two FMS cells fill the
north half.

Synthesis first ran at ABC's 1,000 ps target and placed at -125 ps. Most
failing paths were inside the reciprocal, whose recurrence stages are the
deepest logic of the tile. Mapping for 700 ps gave the placer and the
repair enough slack to close with LVT and RVT cells in almost every path,
for about 7% more cells.

=============================== ================
figure                          value
=============================== ================
setup worst slack, SS           +25.2 ps
setup total negative slack, SS  0
hold worst slack, SS / FF       +28.6 / +9.9 ps
setup worst slack, FF           +256.4 ps
cells without taps              41,246
LVT / RVT / SLVT                39.8 / 58.4 / 1.9 %
cell area with taps             5,396.1 um2
core                            142.56 x 71.28 um
utilisation                     53.1 %
scan chains                     16 of 301 or 302 flops
=============================== ================

Worst setup path at SS (``build/gbp_tile/place/setup_slow.rpt``)::

  Startpoint: u_recip.rcp_s3_sum[16]$_DFF_P_
  Endpoint: u_recip.rcp_s4_digit[4]$_DFF_P_
    911.4   data arrival time
    936.6   data required time
     25.2   slack (MET)

Not yet checked: the clock tree, routing and congestion, and the 58%
utilisation, which is measured on the routed tile. The die (144.29 x
73.44 um) is larger than the plan's first estimate of 126 x 63 um, and the
top floorplan must take it from the tile's abstract.
