Top: last repair on the routed database
=======================================

Run 022's swap stage left the top with few failing endpoints on the
flow's extraction: 8 for setup at SS (worst -137.0 ps) and 36 for hold
(worst -39.9 ps at SS, -37.6 ps at FF), and its sign-off run read the
same setup figure. The threshold swaps cannot do more, and the eco stage
routes the whole design again, which moved untouched paths by up to
132 ps on the tile (run 013). This run adds a stage, fix
(``flow/common/fix.tcl``, commit 578503b), after the swap stage: the
resizer repairs slew, setup and hold on the extraction of the swapped
database, only new and resized cells are legalised, the global router
follows the edits in its incremental mode, and only the changed nets
lose their wires and are routed again. The top's build is run 022's up
to its swap stage; make ran the fix stage at six threads (``make top-fix
THREADS=6``) and the final, GDS and views stages at eight.

First try
---------

With a hold margin of 15 ps the repair found 2,569 endpoints under it,
and the stage stopped after the repair::

  cells new, resized or moved 2680; nets changed 5329
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental global route of the top ends with overflow, as the
top's global-route stage does, which allows it. The stage now ends the
incremental route with ``-allow_congestion``, and the detailed router
meets the congestion as in the main route. The margin of 15 ps took
about 2,500 hold buffers, while the sign-off command read hold within
0.4 ps of the flow at FF on the tile (run 021; on run 022's top it read
-11.2 ps against the flow's -37.6 ps): the top's hold margin is now
5 ps.

The stage
---------

The second try took 104 minutes (repair about 15, the rest the detailed
route)::

  [INFO RSZ-0094] Found 80 endpoints with setup violations.
  [INFO RSZ-0051] Resized 174 instances: 137 up, 0 up match, 0 down, 37 VT
  [INFO RSZ-0043] Swapped pins on 9 instances.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 73 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 37 hold buffers.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Legalisation moved the new and resized cells by at most 6.8 um. The
detailed route's passes read 4,181, 528, 367, 108, 60, 32, 32, 13 and 0
violations. The stage's summary (``build/gbp_top/fix/summary.txt``)::

  routed   slow  setup worst   -137.0 ps  total     -655.2 ps  hold worst    -39.9 ps
  routed   fast  setup worst     84.4 ps  total        0.0 ps  hold worst    -37.6 ps
  routed   electrical violations 79 (slew and capacitance, both corners)
  repaired slow  setup worst     -1.7 ps  total       -1.7 ps  hold worst      8.0 ps
  repaired fast  setup worst    142.7 ps  total        0.0 ps  hold worst    -22.8 ps
  repaired electrical violations 78 (slew and capacitance, both corners)
  cells new, resized or moved 149; nets changed 283
  rerouted slow  setup worst   -192.7 ps  total     -343.2 ps  hold worst      8.0 ps
  rerouted fast  setup worst     49.0 ps  total        0.0 ps  hold worst    -23.7 ps
  rerouted electrical violations 77 (slew and capacitance, both corners)

Hold at SS is met, setup's total halves, but the worst setup path is
55.7 ps worse than before. On the new route's extraction (a scratch
session on ``build/gbp_top/fix/fix.odb``) it starts at feeder 3's
``result_hold[276]`` and takes the same repeater chain into
``collector_message_data[276]``, whose buffers the repair had sized up
to BUFx16f: ``place20948`` (BUFx6f) drives 47.4 fF into one INVx1
(231.7 ps), and ``slew_buffer_14`` and ``wire38039`` still take 171.0
and 231.0 ps over 46.5 and 32.3 fF. The repair timed the nets that it
changed on placement estimates, and the new route made them long again.
The hold left at FF is the record unit's beat registers (-23.7 ps at
``beat_values[197]``), where a hold buffer costs more setup at SS than
the paths have (the resizer's RSZ-0064).

Why the new routes are long
---------------------------

The slew stage of run 022 showed the same thing on a larger scale: the
halves of the nets that it split were routed at 2.6 to 10.8 times their
half perimeter (run 022's record). A scratch session ran the slew
stage's script on run 022's eco database up to the end of its
incremental global route and measured each changed net's guides, once
with the top's layer adjustments (0.25 on M2 to M5, 0.1 on M6 and M7)
and once with none:

============================================ ============== ==========
729 nets changed by the split                adjustments    none
============================================ ============== ==========
guides' bounding box over 2 x half perimeter 265            138
guides' bounding box over 3 x half perimeter 63             21
bounding boxes, sum of half perimeters       52.7 mm        42.8 mm
``net23341`` (50.5 um of half perimeter)     208.1 um       114.0 um
``_00116_`` (40.3 um)                        131.7 um       55.9 um
============================================ ============== ==========

(The pins' half perimeters sum to 30.3 mm.) The incremental route keeps
every other net's routes and the adjustments' reserve, so on a grid
that already overflows it takes a new net around the full gcells; the
detailed router then follows those guides. Leaving the adjustments out
of the incremental route would let the detailed router use their
reserve for the few hundred changed nets; whether it can was not yet
shown (below).

Final stage and sign-off run
----------------------------

make then ran the final, GDS and views stages on the fix stage's
database (``make top-gds top-views THREADS=8``, commit 578503b): 72,168
cells, SLVT 4.3%, 108,627.1 um2 of cells with the tiles, SRAMs and taps
(no fill), 78.3% utilisation.

.. image:: images/023_top_final.png

The final top, drawn by ``flow/common/picture.py`` from
``build/gbp_top/final/final.odb``.

``signoff run signoff/gbp_top.toml -j 6 --record --out
build/signoff/gbp_top_023`` (commit ccd9cd9, tile of run 021)::

  OPEN  slack        32 of 36 items passed, 1086 s
        fail setup/func/SS: -0.19271 ns (at least 0), u_feeder3.result_hold[276]$_DFF_P_/QN to collector_message_data[276]$_DFF_P_/D; 130 of 23767 endpoints miss, by 1.438 ns in all
        fail setup/func/TT: -0.052201 ns (at least 0), u_feeder3.result_hold[276]$_DFF_P_/QN to collector_message_data[276]$_DFF_P_/D; 1 of 23767 endpoints miss, by 0.0522 ns in all
        fail hold/func/FF: -0.005876 ns (at least 0), u_tile3/res_data[89] to u_feeder1.result_hold[89]$_DFF_P_/D; 40 of 23762 endpoints miss, by 0.08324 ns in all
  OPEN  clocks       11 of 16 items passed, 2335 s
        fail port_skew/func/SS/clk_core: 0.16948 ns (at most 0.05), u_record_unit.beat_values[199]$_DFF_P_/CLK at 0.8689, mean 0.6994; 40 of 529 port registers over
        fail slew/func/TT: 103.62 ps (at most 60), u_scheduler.group_select[0]$_SDFF_PN0_/CLK; 2 of 9148 pins over
  OPEN  electrical   7 of 13 items passed, 1080 s
        fail slew/func/SS: 77 pins over; worst slew_buffer_298/A 0.6284 ns (at most 0.32), slew_buffer_30/A 0.5716 ns (at most 0.32)

The shift mode fails the same hold items. The run took 113 minutes, of
which DRC took 6,750 s, and ended::

  PASS  drc          3 of 3 items passed, 6750 s
        note: the deck ran on 286 of the die's 1428 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN gbp_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed, crossings (8 of 8) and levels among them, IR
drop at 1.39% and power at 157.9 mW. The mutant check caught 28 of 30
(20 of 20 in control logic): besides feeder 0's ``op_valid[0]`` it left
mutant 14, a node of the belief adder's leading-zero tree
(``u_lzc.found[54]`` stuck at 0), which run 022's check had set aside
when the command's own proof for it ended with 'Property proved' in 37
s; in this run, beside the detailed route of a scratch build, that
proof stopped unfinished after about 31 s, so the mutant counted as a
survivor. Against run 022's sign-off run:

================================ ================ ================
figure (sign-off command)        run 022          this run
================================ ================ ================
setup worst, SS                  -137.0 ps        -192.7 ps
setup total, SS                  -1.77 ns (173)   -1.44 ns (130)
setup worst, TT                  +38.5 ps         -52.2 ps
output setup, fac_ready, SS      -85.5 ps         met
hold worst, SS                   -39.9 ps (6)     met
hold worst, FF                   -11.2 ps (68)    -5.9 ps (40)
port skew, SS                    169.2 ps         169.5 ps
clock slew, TT                   103.6 ps         103.6 ps
pins over the slew limit, SS     79               77
================================ ================ ================

Own checks on this layout: ``make check-flat-timing`` fails with setup
-191.9 ps at SS and hold -13.2 ps at FF (hold met at SS, +7.4 ps); the
FF misses are the tiles' result outputs into the east feeders'
``result_hold`` registers (-13.2 ps from tile 3 into feeder 1, -10.1 ps
from tile 7 into feeder 3), and the tiles' own paths end at +8.6 ps of
hold at FF. ``make check-scan-top`` passes (152 chains, 47,764 flops)
and ``make check-vt`` reads SLVT 4.32% of the top's 72,168 cells.

A scratch build then ran the slew stage's script on run 022's eco
database with no adjustments for its incremental route, to be followed
by the swap and fix stages. Its detailed route's first pass met 19,583
violations (17,714 in run 022's slew stage), and it was stopped in the
second pass after 95 minutes at six threads to give the sign-off run
the cores. Started again at eight threads while the sign-off run's DRC
went on, its slew stage was still in its first detailed-route pass at
this commit, and the session's end stops it. Whether the change helps
setup and slew on the routed and extracted top is therefore still open,
and the flow still applies the adjustments in both stages.
