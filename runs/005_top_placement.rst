Top placement with the tile's own views
=======================================

The top at commit 2d20dd2 (feeder result buses cleared between beats),
taken through the common stages to detailed placement with ``make
top-place THREADS=4`` in a scratch build folder. The tile was the routed
tile's predecessor of run 004 at its clock-tree stage: its abstract is the
real outline and pins, and its Liberty views were written from that
database with placement parasitics, one corner a session. Paths into and
out of the tiles are therefore estimates.

.. image:: images/005_top_place.png

Tiles are purple, flops blue, clock gates green and other cells grey. The
store band is on the west, the feeder groups fill the channels C12 and C34,
and the record, dump and scheduler logic sits between the belief banks and
the SRAM columns.

The die follows from the tile's 144.29 x 73.44 um, as the floorplan script
derives it. The result merge, which failed by 79.5 ps in run 003, no longer
appears among the worst paths.

=============================== =========================
figure                          value
=============================== =========================
die                             418.82 x 335.07 um (1.25:1)
band width                      119.07 um
channels C12, C34 / C23         9.99 / 3.78 um
synthesised cells               41,926
scan flops, chains              8,896 in 24 chains, one clock each
setup worst slack, SS / FF      -44.4 / +109.7 ps (ideal clock)
hold worst slack, SS / FF       +35.6 / +5.5 ps
cells without taps              52,707
LVT / RVT / SLVT                24.3 / 75.7 / 0 %
hold buffers                    901, most at SRAM inputs
=============================== =========================

The one failing endpoint takes the factor stream from its pin::

  Startpoint: fac_data[254] (input, 450 ps external delay)
  Endpoint: u_record_unit.first_row[446]$_DFF_P_
    991.7   data arrival time
    947.3   data required time
    -44.4   slack (VIOLATED)

Timing-driven placement pulled the record unit's slot registers toward the
factor SRAMs that they write, and the wire from the south pins took 530 ps
of the 520 ps left after the input delay. Two attempts to hold those 884
registers in a fence at the foot of the south strip failed in global
placement (GPL-0307, divergence, at densities 0.60 and 0.70). The next step
is a register stage at the pins in the RTL, which the floorplan's south
strip was sized for.

A first clock tree of this database joined the ten SRAM clock pins to
register leaves up to 212 um from the leaf's driver, eight of them on one
leaf. Those nets need buffering after the hookup before the tree is judged.

Not checked: the top's tree, routing and every sign-off check, and the
tile-boundary paths with the final tile views.
