Tile with threshold swaps on its routed extraction
==================================================

The tile from the RTL of commit 3e23e46 (tile RTL unchanged since ed5b07a)
by ``make tile-gds tile-views THREADS=8`` in the build folder, from the
scan stage on (synthesis unchanged), on the flow of commit 1c2997a, and
then the whole ``signoff run signoff/gbp_tile.toml -j 6 --record``. The
flow adds one stage to that of run 008: swap, between eco and final
(``flow/common/swap.tcl``, with ``flow/common/extract.tcl``). The tile's
settings are otherwise those of run 008 (no calibration file, one eco
round).

Every stage up to eco repeated run 008 to the figure: global route
+9.7 ps at SS, and the eco stage's summary (routed -51.3 ps, repaired
+10.5 ps on its estimate, 962 cells changed) and its new route, which
the swap stage's extraction read at -82.8 ps.

.. image:: images/015_tile_final.png

The tile at the end (stage final), drawn by ``flow/common/picture.py``
from ``build/gbp_tile/final/final.odb``. Flops are blue, SLVT cells
orange, clock cells green.

The stage
---------

The kit's LVT, RVT and SLVT cells of one name have the same size, pins
and blockages in their LEF and differ only in the implant layers (read
from the kit's three LEF files: only FOREIGN and the VT layers differ),
so a cell can change threshold by ``swapMaster`` on the routed database
with no cell moved and no wire changed. The stage:

* extracts the eco stage's database in a session of its own
  (``extract.tcl``, which writes ``routed.spef``);
* on paths under the setup margin (30 ps) at SS, swaps each data-path
  cell and the launching flop one threshold faster (RVT to LVT, LVT to
  SLVT), once a pass, for up to eight passes;
* swaps the driver of each pin over the slew limit to SLVT (flops, the
  eco stage's delay cells and clock nets left alone);
* on paths under the hold margin (10 ps) at either corner, swaps
  data-path cells one threshold slower, and undoes any such swap that
  takes setup through the cell under its margin;
* fails if any cell moved, changed size or orientation, was added or
  removed, or has another net on a pin, or if a net lost its wires.

Never-used cells stay unused: a swap never goes to a cell that DONT_USE
leaves out, unless SWAP_CELLS names that pattern. The tile names
``*xp*_ASAP7*``, so that the eco stage's HB delay cells may change
threshold; without it the input port path ``op_data[411]`` stayed at
-11.5 ps through an HB4xp67 in RVT (195.9 ps) in a scratch run.

Its summary (``build/gbp_tile/swap/summary.txt``)::

  routed   slow  setup worst    -82.8 ps  total    -2204.2 ps  hold worst     20.7 ps
  routed   fast  setup worst    160.3 ps  total        0.0 ps  hold worst      8.0 ps
  routed   electrical violations 96 (slew and capacitance, both corners)
  swapped  slow  setup worst     30.0 ps  total        0.0 ps  hold worst     20.7 ps
  swapped  fast  setup worst    194.7 ps  total        0.0 ps  hold worst      8.0 ps
  swapped  electrical violations 70 (slew and capacitance, both corners)
  cells swapped 828 (faster for setup 825, slew drivers 15, slower for hold 6); ...

The stage took under two minutes at eight threads.

How the stage came to its form (scratch runs, this session)
-------------------------------------------------------------

* A second ``detailed_route`` in the session of the first, after a
  repair, is no incremental route here: it read the whole design again
  (pin access, 476,789 guides) and its first pass met 4,905 violations at
  30% (the first route's: 5,210). A new session's ``detailed_route`` on
  the routed database assigned every wire to tracks again and stopped
  with DRT-1231. So the eco stage keeps its full new route.
* The resizer's own threshold swap (``repair_timing -sequence vt_swap``)
  on run 013's tile took setup from -165.8 ps to +30.0 ps with 242 swaps,
  but it estimates each changed net on the global router's incremental
  routes, which took the detailed wires of 315 nets away, and its pin
  swaps (45 on run 012's top) would change which pin a routed net
  reaches. The stage therefore swaps by odb and keeps the router's
  incremental mode open without closing it. The wire check was seen to
  fail on a scratch copy that closed it ("net _00018_ lost its wires"),
  and the cell check on one that moved a cell by one site ("cell
  _33966_ moved or changed size").
* Extracting in the session that writes the database dropped the
  router's patches (81,361 RECT patches in a DEF of the eco database, 844
  after the swap stage), and a first sign-off run on that layout failed
  LVS on three M2 shapes missing from the GDS; it was stopped. Extraction
  now has its own session, and the layout of this run keeps 81,361.

Sign-off
--------

``signoff run signoff/gbp_tile.toml -j 6 --record`` ended SIGNOFF FAIL
with 25 groups passing, electrical open, and slack failing only on the
pending row that called it open: every timing item passed, and the check
asks for the row to be removed (it is, with this record).

=============================== ================ =================
figure (sign-off command)       run 008          this run
=============================== ================ =================
setup worst slack, SS           -95.4 ps         +17.4 ps
setup failing endpoints, SS     84               0
hold worst slack                +9.5 ps          +8.3 ps
pins over the slew limit, SS    96 (worst 392)   70 (worst 381)
pins over the slew limit, TT    n/a              55 (worst 364)
pins over the slew limit, FF    70               67 (worst 372)
cell area                       5,959.5 um2      5,959.5 um2
power                           10.09 mW         10.10 mW
wire length                     328,493 um       328,493 um
DRC                             pass             pass
=============================== ================ =================

The remaining slew pins are driven by buffers that are already SLVT, on
long routed nets: ``wire12666`` (BUFx16f, 90 loads), ``place5496``
(BUFx5, 28 loads), ``place6515`` (BUFx5, 9 loads, the FMS feedback net
whose route detours across the tile) and others of two to twelve loads.
Only new buffers and a new route can mend them, which is the eco stage's
work and the part of it that the reroute undoes.

Own checks on the same layout are listed in the README's table (stage
balance, SLVT share, scan shift simulation), each with this run.
