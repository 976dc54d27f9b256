Tile with calibrated wire estimates
===================================

The tile from the RTL of commit 3e23e46 (tile RTL unchanged since ed5b07a)
by ``make tile-gds tile-views THREADS=8`` in the build folder, from the
scan stage on (synthesis was unchanged), on a trial form of the flow of
this record's commit. Against run 008 the trial changed three things,
none of which the committed settings keep (both levels leave RC_FILE
empty and run one eco round with the margins of run 008):

* every stage's placement estimate of wires uses ``flow/tile/rc.tcl``,
  the platform's values scaled to the extraction of the tile's routed
  database (``make tile-rc RC_RUN="run 008"``; below);
* the clock tree is estimated with those calibrated clock values instead
  of M5's own (``set_wire_rc -clock -layer M5``, 19.3 ohm/um);
* the eco stage repairs in two rounds, with slew repaired to 20% inside
  the limit and setup to 20 ps (10% and 10 ps before).

The run reached its views. The second eco round's detailed route took
146 minutes: one short on M2 stood from its 20th iteration to its 49th,
which ended with no violation. The final stage then read setup -165.8 ps
at SS (-9.59 ns in all) and hold +7.8 ps at FF, 50,809 cells, 61.3%
utilisation and 10.5% SLVT, against run 008's -82.8 ps on the flow's
extraction. The sign-off command was not run on this tile, and the
README's tile figures stay those of run 008, whose settings are the
committed ones. The build folder now holds this run's tile.

.. image:: images/013_tile_drt.png

The tile after detailed routing (stage drt), drawn by
``flow/common/picture.py`` from ``build/gbp_tile/drt/drt.odb``. Flops are
blue, SLVT cells orange, clock cells green.

Calibration
-----------

``flow/common/rc_estimate.tcl`` extracts run 008's routed database (stage
drt) with the kit's rules and writes the placement estimate of the same
nets with the platform's values; ``flow/common/rc_correlate.py`` sets
them side by side. Over the 1,864 signal nets with at least 5 fF of
estimated wire the extracted resistance was 1.568 times the estimate and
the capacitance 1.558 times; over the 65 clock nets, 1.175 and 1.578 times
the platform's clock values. By the size of the net (sum of extracted over
sum of estimated, signal nets):

============== ====== ========= =========
estimated wire nets   C ratio   R ratio
============== ====== ========= =========
0.5 to 2 fF    9,857  1.18      1.58
2 to 5 fF      3,040  1.35      1.60
5 to 10 fF     1,269  1.48      1.57
10 to 20 fF    554    1.63      1.57
20 fF and more 37     1.72      1.53
============== ====== ========= =========

The same nets' global-route estimate (estimate_parasitics -global_routing
after a fresh global route of the routed database) was within 0.92 to 1.16
of the extraction in each band, so the stages that repair on global
routes need no calibration. On the pins that ended over the slew limit
after run 008's repair (for example ``_34050_/A2``, 399 ps routed) the
platform's placement estimate had read about 100 ps: a buffer driving
48.7 fF of routed wire, estimated at 19.7 fF.

Flow figures
------------

Each stage's report (run 008's figures repeat run 004's up to detailed
routing):

=============================== =========== =========== ===============
figure                          run 008     run 013     run 013 eco
                                                        round 1
=============================== =========== =========== ===============
setup worst slack, SS, grt      +9.7 ps     +30.0 ps
cells at global route           46,265      50,295
utilisation at global route     58.1%       60.8%
setup worst slack, SS, drt      -51.3 ps    -43.9 ps    -175.7 ps
setup total slack, SS, drt      -2,126.5 ps -636.3 ps   -13,146.6 ps
hold worst slack, FF, drt       -32.8 ps    -15.8 ps    -13.2 ps
slew and capacitance misses     328         100         3
=============================== =========== =========== ===============

The drt rows are the eco stage's extraction of the routed database before
its repair (for round 1, the extraction that the second round read). SLVT
cells are 10.3% of the cells at global route.

* The calibrated estimate buffers and sizes more at placement (4,030 more
  cells by global route) and meets the 30 ps setup margin there; after
  detailed routing the tile misses setup by 43.9 ps on extracted wires,
  against 51.3 ps, with a third of the negative slack and of the slew and
  capacitance misses.
* The first eco round repaired to +10.5 ps on its own estimate and to 5
  electrical misses (run 008's round: 74), changing 505 cells. Its new
  detailed route (every net from its guide) ended with no violation, but
  on extraction setup fell to -175.7 ps: the worst path, from
  ``g_cell[0].u_fms.y[20]`` into ``g_cell[1].u_fms.fms_s1_increment``,
  carries a 111 ps delay cell that the round's hold repair put after the
  launching flop, two BUFx2 wire buffers that drive 30 fF each with
  200 ps of slew, and 95 ps of clock skew between the two cells' gated
  subtrees. Slew and capacitance misses fell to 3.
* The second round repaired to +20.6 ps on its estimate with 133 changed
  cells. Its detailed route reached one violation (a short between two
  signal nets on M2) by its 20th iteration and cleared it in the 49th;
  the final extraction read -165.8 ps.

Tried in scratch
----------------

* Rerouting only the changed nets of the second round, every other wire
  kept and their guides from the incremental global route: the detailed
  router's first pass met 957,985 violations at 30% and was stopped, as
  in run 008's trial.
* Two and three rounds on run 008's repaired tile with the platform's
  values: setup -82.8 ps after the first round, -40.2 ps after the second
  and -44.2 ps after the third (flow's extraction), slew misses 96, 82 and
  84.

Open
----

* The eco stage routes every net again from its guide, so each round
  moves paths that it did not repair by tens of picoseconds; the first
  round here lost 132 ps on a path that it had not reported.
* The calibrated estimate helps up to the detailed route; it is not
  adopted until the eco stage stops undoing it.
* The tile's sign-off figures stay those of run 008.
