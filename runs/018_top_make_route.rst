Top rebuilt by make to the detailed route
=========================================

The top rebuilt by ``make top-gds top-views THREADS=8`` on the flow of
commit 0d744d4 (RTL of commit 3e23e46), on run 017's tile views, with
the three top flow changes that no routed top had taken: the register
clock's scan chain timed from its own clock, a buffer at scan_mode's pin
with a placement repair under lifted case analysis, and the clock tree
stage's late and early branches. The build ran from the scan stage
through the detailed route and was stopped as the eco stage began: the
tile had by then been rebuilt with the new slew stage (run 019), whose
views change the top's inputs, so that the rest of this top would be
rebuilt anyway. There is no sign-off run of this top. The routed
database was extracted and timed in scratch sessions (the flow's own
extraction and constraints, slow and fast corners in one session and
the typical corner in one of its own); the figures below come from them.

.. image:: images/018_top_drt.png

The routed top (stage drt), drawn by ``flow/common/picture.py`` from
the detailed route's database.

Stages
------

=========== ============ ===============================================
stage       time         result
=========== ============ ===============================================
scan to pdn 4 minutes
gpl         11 minutes
place       8 minutes    checks pass
cts         50 minutes   setup -45.4 ps (SS), hold +8.0 ps (FF) on
                         placement estimates; 77.7% utilisation
grt         35 minutes   setup -251.3 ps, hold -146.3 ps (FF) on global
                         routes (the top is not repaired there)
drt         140 minutes  8 passes: 32,573 7,232 5,697 598 68 9 9 0
=========== ============ ===============================================

The clock tree stage found 28 of 104 branches more than 40 ps after the
registers' mean on its estimate and fed them from earlier tree pins. The
detailed route's global route left 990 gcell edges over capacity
(``build/gbp_top/drt/congestion.rpt``).

Routed and extracted, before the eco stage
------------------------------------------

* Setup -307.1 ps at SS (-81.9 ns in all), hold -125.5 ps at FF and
  -89.4 ps at SS: the eco stage's repair on this extraction is what
  follows in the flow. 1,347 electrical violations at SS and FF, 358 at
  TT.
* Clock slew: 72 register clock pins over 60 ps at TT. The worst,
  ``bus_tile[0]`` at 304.8 ps, hangs on a repeater's output
  (``max_length31258``, BUFx24) whose net was routed with 391 um of wire
  (236 um on M7) for 156 um of half perimeter. Then the record unit's
  ``second_row`` registers under ``g_slot_gate[3]`` at up to 249.2 ps:
  their leaf buffer (BUFx16f) has 15.1 ps at its input, and its 16-pin
  net, 44 by 10 um, was routed with 158.5 um of wire, 86 um of it in
  the M3 drops to the pins and 21.7 um on M2. On the clock tree stage's
  placement estimate the same pins read 57 ps, since the estimate
  takes the clock wires at M5's resistance.
* Port registers (each register's early and late arrival averaged,
  against the sign-off mean at SS): 76 of 833 more than 50 ps from the
  mean, from +115.6 ps (``u_feeder1.op_data[47]``) to -66.1 ps
  (``u_record_unit.beat_values[34]``); run 016 read 121.7 ps. The
  late-branch section works on estimates, and the routed clock nets
  differ from them by up to a few hundred picoseconds.

So the clock tree's open items are set by the routes of its nets, not by
the tree's plan: the crowded rows of the band give leaf and repeater nets
long detours and low, resistive layers. The clock tree stage of commit
f44ae82 gives registers on trunk and repeater nets a buffer of their own
and the SRAM chains BUFx4; neither changes the leaf nets' routes. A
rebuild of the top on that commit and run 019's tile views was started
after this run and had not ended when this record was written.
