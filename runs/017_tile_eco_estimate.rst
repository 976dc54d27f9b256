Tile with the eco stage's placement estimate under the extraction
==================================================================

The whole tile rebuilt by make from its RTL (commit 3e23e46, tile RTL
unchanged since ed5b07a) on a new machine with an empty build folder:
``make tile-gds tile-views THREADS=8`` from synthesis to the detailed
route, on the flow of commit a0ebff3, and the eco stage on from there at
six threads through the swap, final, GDS and views stages
(``THREADS=6``, with ``ECO_MAX_WIRE_LENGTH`` empty on the command line,
in a copy of the checkout at commit 9132bc2, which commit f8a0a5f then
made the tile's setting), and then the whole ``signoff run
signoff/gbp_tile.toml -j 6 --record --out build/signoff/gbp_tile_017`` on
that layout, copied into the build folder (the stages' input hashes are
those of commit f8a0a5f).

.. image:: images/017_tile_final.png

The tile at the end (stage final), drawn by ``flow/common/picture.py``
from ``build/gbp_tile/final/final.odb``. Flops are blue, SLVT cells
orange, clock cells green.

Every stage up to the detailed route repeated run 015 where that run
recorded a figure: global route +9.7 ps at SS, and the routed extraction
that the eco stage reads at -51.3 ps (-2,126.5 ps in all). This run's
global route also read hold +20.5 ps (SS) and +10.0 ps (FF) and 5,901.3
um2 of cells at 58.1%, and its routed extraction 328 pins over the
electrical limits at both corners. The detailed route took 51 minutes
at eight threads (eight passes: 22,069 violations after the first, 0 after
the eighth).

The change
----------

Run 015's eco stage read +10.5 ps of setup and no pin over the slew
limit after its repair, and the new route of the same repair read
-82.8 ps and 96 such pins. The resizer had timed every net that it made
or changed with no wire at all: it warned EST-0027 ('using wire load
models'), and the kit has none. The stage's extraction is read over a
placement estimate now (``estimate_parasitics -placement``, then
``read_spef``), so that the resizer has a source for the nets that it
changes, while every other net keeps its extracted parasitics.

The swap stage also keeps a flop's threshold where a faster flop would
take hold from its output under the hold margin (``hold_through`` in
``flow/common/swap.tcl``, from run 016's -7.4 ps scan path).

Two eco runs
------------

* With a longest wire of 60 um for the slew repair, at eight threads in
  the build folder (the setting that a
  scratch repair on run 015's routed tile had chosen: 4 pins left over
  the slew limit, against 34 with 100 um and 58 with none), the stage's
  repair read +6.8 ps at SS, hold +23.2 ps (SS) and +10.0 ps (FF) and 4
  pins over the limits, with 1,262 cells new, resized or moved and 2,534
  nets changed. Its new detailed route met 33,176 violations after the
  first pass and then 15,493, 14,569, 6,306, 3,867, 2,889, 2,313, 1,763,
  1,270, 1,157, 886, 681 and 551 after the 13th, with each pass taking
  longer (14.7 minutes for the 13th); it had run for over two hours and
  was stopped. The tile's setting is now no longest wire.
* Without it, the repair read +3.8 ps at SS, hold +23.2 ps and +10.0 ps
  and 49 pins over the limits, with 952 cells new, resized or moved and
  1,960 nets changed. Its new detailed route met 25,578 violations after
  the first pass and then 8,586, 7,682, 1,528, 475, 214, 75, 65, 64, 60,
  39, 37, 37, 1 after the 14th to the 16th, and 0 after the 17th, in 84
  minutes at six threads (run 015's took 33 minutes at eight). The
  passes' report after the tenth listed 39 violations (end-of-line
  keep-out, metal spacing and shorts on M2 to M4), 24 of them within
  10 um of the south edge between x = 40 and 60 um.

The swap stage's summary (``build/gbp_tile/swap/summary.txt``)::

  routed   slow  setup worst    -79.7 ps  total    -3109.6 ps  hold worst     19.2 ps
  routed   fast  setup worst    178.7 ps  total        0.0 ps  hold worst      8.3 ps
  routed   electrical violations 74 (slew and capacitance, both corners)
  swapped  slow  setup worst     30.3 ps  total        0.0 ps  hold worst     19.2 ps
  swapped  fast  setup worst    196.0 ps  total        0.0 ps  hold worst      8.3 ps
  swapped  electrical violations 44 (slew and capacitance, both corners)
  cells swapped 1210 (faster for setup 1197, slew drivers 15, slower for hold 8; flops kept for hold 7); ...

Against run 015 (-82.8 ps and 96 violations routed, +30.0 ps and 70
swapped), the new route reads 22 fewer pins over the limits and about the
same setup: the repair now sees wire on its changed nets, but the routed
nets are still longer than their placement estimate, and the swap stage
needed 1,210 swaps where run 015's needed 828.

Sign-off
--------

The whole run ended SIGNOFF OPEN: 26 groups passed (DRC, LVS by
connectivity, slack, clocks, IR drop, power, routing, gate-level
simulation, coverage and mutants among them), electrical is open on its
pending row, and frozen, macros, antenna, rebuilt, levels, faults and
record do not apply to the tile's configuration.

=============================== ================ =================
figure (sign-off command)       run 015          this run
=============================== ================ =================
setup worst slack, SS           +17.4 ps         +17.5 ps
setup worst slack, TT           n/a              +135.1 ps
hold worst slack, FF            +8.3 ps          +9.1 ps
pins over the slew limit, SS    70 (worst 381)   44 (worst 384.7)
pins over the slew limit, TT    55 (worst 364)   33 (worst 367.7)
pins over the slew limit, FF    67 (worst 372)   39 (worst 360.2)
cell area                       5,959.5 um2      5,964.0 um2
power                           10.10 mW         10.11 mW
wire length                     328,493 um       328,250 um
DRC                             pass             pass
=============================== ================ =================

The worst pin, ``_34050_/A2``, is the far end of a net whose slew the
resizer judges at its driver (``flow/common/eco.tcl``, REPAIR): in a
scratch repair on run 015's routed tile, its driver there, ``place6689``
(BUFx5), gave 135 ps at its output and 409 ps at that pin over 52.8 fF
of wire. A longest wire for the repair would buffer such nets, but with
60 um the new route did not converge (above).

Own checks
----------

On this layout: ``make check-stage-balance`` passes, the 9 stages at
789.0 to 846.0 ps at SS; ``make check-vt`` gives the tile 8.53% SLVT of
47,175 cells (its top half fails, since the top has no layout on this
machine); ``make check-scan`` passes, 16 chains of at most 302 flops,
4,827 flops, 703 shift cycles.
