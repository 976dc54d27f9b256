Tile with the slew stage
========================

Run 017's tile taken by make (``make tile-gds tile-views THREADS=6``,
commit e2267be) through the new slew stage (``flow/common/slew.tcl``,
two rounds) and the swap, final, GDS and views stages, in a copy of the
checkout whose build folder held run 017's stages (their input hashes
unchanged, so every stage up to eco is run 017's), and then the whole
``signoff run signoff/gbp_tile.toml -j 6 --record --out
build/signoff/gbp_tile_019`` in the checkout at commit f44ae82 with that
build folder copied in (commit f44ae82 changes only the top's clock tree
stage). Stages at six threads.

.. image:: images/019_tile_final.png

The tile at the end (stage final), drawn by ``flow/common/picture.py``
from ``build/gbp_tile/final/final.odb``. Flops are blue, SLVT cells
orange, clock cells green. The slew stage's 65 buffers lie in the
register field of the schedule along the south edge.

The change
----------

Run 017 left 44 pins over the 320 ps slew limit at SS, on eleven nets.
Each was the far end of a long routed net whose driver is fast enough at
its own pin: in run 017's sign-off extraction ``place6689`` (BUFx5) had
104.9 ps at its output and 384.7 ps at ``_34050_/A2``. Their routes are
two to three times their pins' half perimeter: ``net6689`` has 298 um of
wire (185 um of it on M5) for 97 um of half perimeter. The global route
of the detailed-route stage ends with 31 gcell edges over capacity in
the schedule's register field (``build/gbp_tile/drt/congestion.rpt``,
run 017), and those detours follow from it.

The slew stage runs between eco and swap. It reads the routed
database's extraction, takes every load over SLEW_TARGET (290 ps) at
either corner, and splits its net with a BUFx4 half way from the driver
towards those loads; the buffer takes them and every load beyond the
half-way point. Every other cell is locked for the legalisation, and
only the split nets lose their wires and are routed again from new
guides of an incremental global route.

The stage's summaries (``build/gbp_tile/slew/summary.txt``; the flow's
own extraction, both corners)::

  routed   slow  setup worst    -79.7 ps  total    -3109.6 ps  hold worst     19.2 ps
  routed   fast  setup worst    178.7 ps  total        0.0 ps  hold worst      8.3 ps
  routed   electrical violations 74 (slew and capacitance, both corners)
  buffers added 54 (BUFx4_ASAP7_75t_R); nets split 54
  rerouted slow  setup worst   -139.6 ps  total    -8280.4 ps  hold worst     22.0 ps
  rerouted electrical violations 15 (slew and capacitance, both corners)
  buffers added 11 (BUFx4_ASAP7_75t_R); nets split 11
  rerouted slow  setup worst   -138.8 ps  total    -8688.2 ps  hold worst     22.8 ps
  rerouted fast  setup worst    181.2 ps  total        0.0 ps  hold worst      7.7 ps
  rerouted electrical violations 3 (slew and capacitance, both corners)

Each round's detailed route kept every other wire and took about 41
minutes (round 1: 4,789 violations after the first pass, 0 after the
twelfth; round 2: 1,225, 0 after the tenth). The first round's split
nets were routed with detours again (``slew_net_10``: 242 um of wire
for 34 um of half perimeter, 474 ps at its far loads), which the second
round split once more. The setup that the new buffers cost went back in
the swap stage (``build/gbp_tile/swap/summary.txt``)::

  swapped  slow  setup worst     30.0 ps  total        0.0 ps  hold worst     22.8 ps
  swapped  fast  setup worst    198.6 ps  total        0.0 ps  hold worst      8.3 ps
  swapped  electrical violations 3 (slew and capacitance, both corners)
  cells swapped 1500 (faster for setup 1516, slew drivers 1, slower for hold 9; flops kept for hold 9); ...

Before this stage was made, a first round run by hand on the same
database, then the swap and final stages and a sign-off run of
parasitics, electrical and slack only, read 10 pins at each corner (worst
437.6 ps), setup +16.6 ps and hold +8.9 ps.

Sign-off
--------

The whole run ended SIGNOFF OPEN: 26 groups passed (lock, DRC, LVS by
connectivity, slack, clocks, IR drop, power, routing, gate-level
simulation, bench, coverage and mutants among them), electrical is open,
and frozen, macros, antenna, rebuilt, levels, faults and record do not
apply to the tile's configuration.

=============================== ================= =================
figure (sign-off command)       run 017           this run
=============================== ================= =================
setup worst slack, SS           +17.5 ps          +16.7 ps
hold worst slack, FF            +9.1 ps           +8.9 ps
pins over the slew limit, SS    44 (worst 384.7)  3 (worst 396.3)
pins over the slew limit, TT    33 (worst 367.7)  3 (worst 372.2)
pins over the slew limit, FF    39 (worst 360.2)  3 (worst 360.1)
cell area                       5,964.0 um2       5,970.6 um2
power                           10.11 mW          10.12 mW
wire length                     328,250 um        327,850 um
=============================== ================= =================

The worst setup path at SS in the final stage's own report
(``build/gbp_tile/final/setup_slow.rpt``) is the input port ``op_data[54]``
into ``beat_value[54]``, arrival 1,261.2 ps against 1,291.2 ps required.
Utilisation at the end is 59.1% (6,005.4 um2 with taps, no fill, in the
10,161.7 um2 core; ``build/gbp_tile/final/summary.txt``).

The three pins left, ``_34780_/B`` and ``_34897_/B`` (396.3 ps) and
``_35274_/B`` (366.9 ps), are the loads of ``slew_net_56``, the second
round's buffer for a net whose loads lie on both sides of its driver:
``_35274_`` about 27 um west of the buffer and the other two about 18 um
east, so that the buffer still drives the wire to both. A split that gives
each side its own buffer is not yet in the stage; a third round by hand
with it is listed in the README as not finished.

Own checks
----------

Not run on this layout in this session: the stage-balance, SLVT-share
and scan checks (``make check-stage-balance check-vt check-scan``) were
run on run 017's layout, which this run changes only by 65 buffers on
data nets and threshold swaps.
