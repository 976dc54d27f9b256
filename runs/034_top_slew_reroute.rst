Run 034: the revised top through the slew stage, routed again in a session of its own
=====================================================================================

Run 034 is run 032's routed top (as in run 033) taken through the slew
stage on the flow of commit d682d52, whose route, after DRT-1231, starts
again in a session of its own, then through the threshold swaps, fill
and GDS with the fix stage skipped, in the main build folder::

  make top-slew THREADS=8
  make top-swap THREADS=8
  make top-gds THREADS=8 FIX_SKIP=1

The stamps of every stage to eco matched their inputs (run 032's
databases). The fix stage's stamp holds ``FIX_SKIP=1``, so a plain
``make top-fix`` runs it.

The slew stage
--------------

The round split 1,124 nets with 1,310 BUFx4 (``slew/round1/splits.txt``)
and legalised only the new buffers (at most 35.5 um). The first route
stopped ten minutes into its first pass with DRT-1231 on
``u_feeder1.result_data[88]``'s scan enable pin, as in run 033's attempt.
``flow/common/reroute.tcl`` then routed again in a session of its own
from ``reroute.odb``, the database as written before the first try,
with that pin's net unwired too (``reroute_1.log``, 4,806 s). Its 52
passes read::

  41783 4485 3198 1377 869 644 346 287 209 123 46 7 6 8 8 8 2 2 ... 2

(the in-session retry of run 033's attempt read 67,118, then 30,438 and
down to 26,203 after nine passes). Two M2 spacing violations were left,
both 13 nm from a tile's obstruction at the west edge of the east column
(x = 274.307 to 274.320 um): ``mouth_operand_data[1936]`` beside tile 7,
as after run 032's route, and ``_35570_`` beside tile 1. The antenna
check found none. The stage's summary
(``build/gbp_top/slew/summary.txt``)::

  routed   slow  setup worst   -298.8 ps  total   -28947.2 ps  hold worst    -81.2 ps
  routed   fast  setup worst    204.0 ps  total        0.0 ps  hold worst    -79.2 ps
  routed   electrical violations 1717 (slew and capacitance, both corners)
  buffers added 1310 (BUFx4_ASAP7_75t_R); nets split 1124
  rerouted slow  setup worst   -317.0 ps  total   -26041.2 ps  hold worst    -82.0 ps
  rerouted fast  setup worst    203.0 ps  total        0.0 ps  hold worst    -79.8 ps
  rerouted electrical violations 871 (slew and capacitance, both corners)

Threshold swaps
---------------

``build/gbp_top/swap/summary.txt``::

  swapped  slow  setup worst    -29.0 ps  total      -29.0 ps  hold worst    -82.0 ps
  swapped  fast  setup worst    217.6 ps  total        0.0 ps  hold worst    -79.8 ps
  swapped  electrical violations 656 (slew and capacitance, both corners)
  cells swapped 5438 (faster for setup 5240, slew drivers 301, slower for hold 308; flops kept for hold 19); no cell moved, resized, added or reconnected, no wire lost

Final stage: 66,962 cells without taps (LVT 32.5%, RVT 64.6%, SLVT
2.9%), 108,952.4 um2 of cells with taps and no fill, 78.5% of the core.

.. image:: images/034_top_final.png
   :width: 600

The final top, drawn by ``flow/common/picture.py`` from
``build/gbp_top/final/final.odb``.

Sign-off groups
---------------

``signoff run signoff/gbp_top.toml -j 8 --only
slack,clocks,electrical,routing,parasitics,corners,lvs,ir`` at commit
be054fb on the main build (SIGNOFF PARTIAL, not a sign-off; DRC and the
RTL groups were left out for time, and run 033 judged the same RTL)::

  OPEN  electrical   1 of 13 items passed
        fail slew/func/SS: 653 pins over; worst slew_buffer_107/A 0.743 ns (at most 0.32), slew_buffer_108/A 0.7282 ns (at most 0.32)
        fail capacitance/func/SS: 3 pins over; worst u_feeder0.result_data[238]$_DFF_P_/QN 55.59 fF (at most 46.08)
        fail slew/func/TT: 200 pins over; worst slew_buffer_910/A 0.5707 ns (at most 0.32)
        fail slew/func/FF: 72 pins over; worst slew_buffer_910/A 0.5239 ns (at most 0.32)
  OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.028975 ns (at least 0), u_tile7/res_valid to u_feeder3.u_result_gate.u_icg/ENA; 1 of 30165 endpoints miss
        fail hold/func/SS: -0.081985 ns (at least 0), bus_data[123]$_DFF_P_/QN to record_belief_data[1]$_DFF_P_/SI; 283 of 30312 endpoints miss, by 5.12 ns in all
        fail hold/func/TT: -0.079102 ns (at least 0), ...; 830 of 30312 endpoints miss, by 10.67 ns in all
        fail hold/func/FF: -0.079848 ns (at least 0), ...; 1770 of 30312 endpoints miss, by 25.21 ns in all
  OPEN  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M2: 2: _35570_ and inst:u_tile1 at 274.313 37.215 um, inst:u_tile7 and mouth_operand_data[1936] at 274.313 266.571 um
  OPEN  clocks       11 of 16 items passed
        fail port_skew/func/SS/clk_core: 0.054537 ns (at most 0.05), bel_data[2]$_DFFE_PP_/CLK at 0.6728, mean 0.7273; 1 of 513 port registers over
        fail slew/func/TT: 129.45 ps (at most 60), collector_belief_data[152]$_DFF_P_/CLK; 20 of 12419 pins over
  SIGNOFF PARTIAL gbp_top (not signed off): 4 passed; open: routing, slack, clocks, electrical

(the shift mode's items read as the functional mode's). Parasitics,
corners, LVS by connectivity and IR drop (0.94%) passed.

Against run 033 the slew stage took the pins over the slew limit at SS
from 1,188 to 653 (TT 286 to 200, FF 138 to 72) and, after the swaps,
setup from 45 failing endpoints to one. The pins left over the limit
are mostly the split nets' new halves (``slew_buffer_107/A`` 743 ps),
routed again around the crowded gcells, as in run 023; a second round
was not run. The one setup miss, ``u_tile7/res_valid`` into feeder 3's
result gate, runs through ``slew_buffer_774`` and an OR4x1 (203.9 ps,
254.6 ps of slew); flat timing (``make check-flat-timing`` on this
build) reads it at -44.8 ps, 15.8 ps worse than the sign-off command on
the tile's view, which reads the tile's latest clock-to-output up to
20.5 ps early at SS (``liberty_views`` in ``signoff/pending``; this path
was not compared arc by arc), and hold at -82.0 ps at SS and -79.8 ps
at FF (-25.4 ns in all). Hold, port skew and clock slew
are as in run 033: no stage of this run repairs them.

The fix stage was then started on this build (``make top-fix
THREADS=8``). Its repair, which times the nets that it changes on
placement estimates, found 3,435 hold endpoints under the 10 ps margin
and inserted 2,713 hold buffers, resized one cell for setup and split or
resized 316 nets for slew, and read (``build/gbp_top/fix/summary.txt``)::

  repaired slow  setup worst     35.6 ps  total        0.0 ps  hold worst     10.0 ps
  repaired fast  setup worst    217.6 ps  total        0.0 ps  hold worst     10.0 ps
  repaired electrical violations 204 (slew and capacitance, both corners)
  cells new, resized or moved 6865; nets changed 12503

Its route of the 12,503 changed nets was stopped before it finished,
so nothing of it is in this record's figures.

Not done in this run: the fix stage's route, DRC and the rest of a whole
sign-off run, and a second slew round.
