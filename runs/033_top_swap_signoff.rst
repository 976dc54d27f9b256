Run 033: sign-off run on the revised top after the threshold swaps
==================================================================

Run 033 is run 032's routed top (RTL of commit c1c02fc, run 025's tile,
floorplan revision 2, balanced clock tree) taken through the threshold
swaps, fill, GDS and views, and judged by the sign-off command. The slew
and fix stages, whose detailed routes did not fit in this run, were
passed over (``SLEW_SKIP = 1``, ``FIX_SKIP = 1``, commit 640068e). It is
the first sign-off run on the revised floorplan and on the RTL changed
since run 023 (channel-mouth stage, register port, scheduler, collector).

How it was made
---------------

Run 032's databases up to its eco stage (the renamed routed top) were
copied into a scratch build folder, and a checkout of commit 640068e
ran::

  make top-gds top-views THREADS=6 SLEW_SKIP=1 FIX_SKIP=1
  signoff run signoff/gbp_top.toml -j 6 --record --out SCRATCH/signoff_033

The stamps of every stage up to eco matched their inputs, so make ran
only slew (a copy), swap, fix (a copy), final, GDS and views; the tile's
build is run 025's. The project's checks ran on the same databases.

The slew stage, tried first
---------------------------

``make top-slew THREADS=8`` on run 032's eco database split 1,124 nets
with 1,310 buffers. Its detailed route stopped ten minutes into its first
pass with DRT-1231 on ``u_feeder1.result_data[88]``'s scan enable pin
(net ``net24828``, not split), and the stage's retry, a second
``detailed_route`` in the same session after unwiring that net, read
67,118 violations after its first pass (the whole first route of run
032 read 35,173) and 30,438, 29,266, 27,531, 26,967, 26,662, 26,466,
26,284 and 26,203 after the next eight, shorts and spacing on every
layer from M2 to M7. It was stopped there.

Two causes were tested in scratch sessions on the same database:

- The incremental global route changes only the guides of the nets that
  the stage changed: with the stage's own edits, 1,124 of its 2,434
  dirty nets had new guides (the other 1,310 are new) and no other net
  did; started and ended with no edit, no net's guides changed.
- The retry in a session of its own, from the database as written
  before the first try and with ``net24828`` unwired too, read 41,783
  violations after its first pass, then 4,485 and 3,198, and ended with
  two after 52 passes (run 034).

Commit d682d52 therefore starts every further try of a slew or fix
stage's route in a session of its own (``flow/common/reroute.tcl``,
``flow/common/route_changed.tcl``).

Threshold swaps
---------------

The swap stage (``build/gbp_top/swap/summary.txt``)::

  routed   slow  setup worst   -298.8 ps  total   -28947.2 ps  hold worst    -81.2 ps
  routed   fast  setup worst    204.0 ps  total        0.0 ps  hold worst    -79.2 ps
  routed   electrical violations 1717 (slew and capacitance, both corners)
  swapped  slow  setup worst    -31.8 ps  total     -447.3 ps  hold worst    -81.2 ps
  swapped  fast  setup worst    218.6 ps  total        0.0 ps  hold worst    -79.2 ps
  swapped  electrical violations 1189 (slew and capacitance, both corners)
  cells swapped 5821 (faster for setup 5386, slew drivers 561, slower for hold 320; flops kept for hold 20); no cell moved, resized, added or reconnected, no wire lost

The final stage's summary: 65,652 cells without taps (LVT 33.4%, RVT
63.3%, SLVT 3.3%), 108,818.7 um2 of cells with taps and no fill in a
core of 138,711.6 um2, 78.4% utilisation.

.. image:: images/033_top_final.png
   :width: 600

The final top, drawn by ``flow/common/picture.py`` from
``build/gbp_top/final/final.odb``.

Sign-off run
------------

``signoff run signoff/gbp_top.toml -j 6 --record`` (commit 640068e,
tile of run 025), the whole run, 5,328 s of it in DRC::

  FAIL  crossings    7 of 8 items passed
        fail unlisted/func: 128 crossings with no [[crossing]] entry: scan_in[151] (asynchronous) to u_tile7.scan_in[15] (clk_core)
  OPEN  electrical   1 of 13 items passed
        fail slew/func/SS: 1188 pins over; worst _47806_/A 0.7689 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst u_mouth1.operand_data[479]$_DFF_P_/QN 48.01 fF (at most 46.08)
  OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.031762 ns (at least 0), u_result_collector.select_forward[1]$_SDFF_PN0_/QN to u_result_collector.g_lane[0].u_fms.fms_s1_increment$_DFF_P_/D; 45 of 30165 endpoints miss, by 0.4473 ns in all
        fail hold/func/SS: -0.081211 ns (at least 0), bus_data[123]$_DFF_P_/QN to record_belief_data[1]$_DFF_P_/SI; 283 of 30312 endpoints miss, by 5.061 ns in all
        fail hold/func/TT: -0.078319 ns (at least 0), ...; 821 of 30312 endpoints miss, by 10.21 ns in all
        fail hold/func/FF: -0.079151 ns (at least 0), ...; 1699 of 30312 endpoints miss, by 23.56 ns in all
  OPEN  clocks       11 of 16 items passed
        fail port_skew/func/SS/clk_core: 0.052766 ns (at most 0.05), bel_data[2]$_DFFE_PP_/CLK at 0.6752, mean 0.728; 1 of 513 port registers over
        fail slew/func/TT: 126.76 ps (at most 60), collector_belief_data[152]$_DFF_P_/CLK; 20 of 12419 pins over
  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M2: 1 in routing/violations.txt: inst:u_tile7 and mouth_operand_data[1936] at 274.313 266.535 um
  PASS  drc          3 of 3 items passed, 5328 s
        note: the deck ran on 286 of the die's 1428 windows; --seed draws others
  FAIL  levels       0 of 1 items passed
        fail gbp_tile: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL gbp_top (not signed off): 23 passed; failed: crossings, routing, levels; open: slack, clocks, electrical

(the shift mode's slack, electrical and clock items read the same as the
functional mode's and are left out here). Every other group passed:
lock, size, placement, design, structure, grid, equiv, bench, parasitics,
corners, lvs, power (74.5 mW in the top bench's workload, each tile at
its run's 10.12 mW; run 023: 157.9 mW), IR drop, coverage, macros,
exceptions, constrained, sdc, gatesim, rtl, mutants and goals. The
figures went to ``runs/signoff.csv`` (setup -31.8 ps, hold -81.2 ps,
61,146 timed endpoints, 1,530,930 um of wire).

The levels failure is of the scratch folder: the command looks for the
tile's own sign-off run under ``build/signoff``, which the scratch build
folder did not hold.

Worst paths (``timing/func/CORNER/setup.rpt`` and ``hold.rpt`` of the
run's folder):

- Setup at SS, -31.8 ps: the collector's ``select_forward[1]`` into
  ``g_lane[0].u_fms.fms_s1_increment`` and ``fms_s1_shifted``, as on
  run 032's extraction before the swaps (-298.8 ps there).
- Hold at FF, -79.2 ps: ``bus_data[123]`` into
  ``record_belief_data[1]``'s scan input, a chain link in the band. The
  launch clock passes the operand sequencer's bus gate and reaches the
  flop at 425.4 ps; the capture clock passes the record unit's first
  slot gate, whose last leaf buffer takes 113.7 ps to drive 7.3 fF on
  its routed net, and reaches the flop at 557.3 ps. Reconvergence gives
  back 31.7 ps. The next worst are the collector's third adder stage
  into ``record_belief_data`` (-76.9 and -75.0 ps), behind the same
  gate. 1,699 of 30,312 endpoints miss at FF (-23.6 ns in all), 821 at
  TT and 283 at SS.
- Port skew at SS: ``bel_data[2]`` at 675.2 ps against a mean of
  728.0 ps, 52.8 ps against the limit of 50 (1 of 513 port registers;
  run 023: 169.5 ps, 40 registers). Clock slew at TT: 126.8 ps on
  ``collector_belief_data[152]``'s clock pin, 20 of 12,419 pins over
  60 ps.
- Slew: 1,188 pins over 320 ps at SS (worst ``_47806_/A``, 768.9 ps),
  286 at TT and 138 at FF, and one output over its capacitance limit
  (``u_mouth1.operand_data[479]``, 48.0 fF against 46.1 fF): the slew
  stage's work, not done in this run.
- Routing: the M2 spacing violation that run 032's detailed route left
  between ``mouth_operand_data[1936]`` and tile 7's obstruction
  (274.313, 266.535 um).
- Crossings: 128 paths from the scan inputs into the tiles' chain inputs
  in the functional mode. The functional constraints take the setup
  checks off the scan inputs (commit c9fe63b), which makes them
  asynchronous inputs to the command, and the case analysis of
  ``scan_en`` does not reach inside a tile's view. Commit 5eea9f2 lists
  them as a crossing of scheme other, functional mode only;
  with it, ``signoff run signoff/gbp_top.toml --only crossings,levels``
at that commit on the same databases, with the scratch folder's
``build/signoff`` linked to the main build's (which holds run 025's
tile run), passed both (crossings 9 of 9, levels 1 of 1; SIGNOFF
PARTIAL).

Mutants: 28 of 30 and 20 of 20 in control, survivors 14 (the belief
adder's leading-zero ``found[54]`` in lane 2, known) and 22 (``u_mouth3``
taking every group's beats, known).

Project checks on the same databases
------------------------------------

- ``make check-flat-timing`` (the top's and run 025's tile's netlists
  and SPEF, 443,148 leaf instances): setup -31.8 ps at SS (-447.3 ps in
  all), hold -81.2 ps at SS and -79.2 ps at FF (-23.8 ns in all), equal
  to the sign-off figures. Inside the tiles: setup +30.9 ps at SS, hold
  +12.4 ps at SS and +6.1 ps at FF. Out of the tiles into the east
  feeders' result registers, hold at FF -19.7 ps (tile 1) and -20.5 ps
  (tile 3), since feeder 1's clock reaches up to 503.2 ps against the
  tiles' 452.1 to 514.1 ps. Both corners fail.
- ``make check-scan-top``: 152 chains, 51,035 flops, longest 538,
  shifted through: PASS.
- ``make check-vt``: SLVT 3.28% of 65,634 top cells, 8.76% of the tile's:
  PASS.
- ``make check-abstract`` and ``make check-pin-list``: PASS for both
  levels.
- ``make check-reset`` (RTL, commit 40ae4ad): PASS.

Not done in this run: the slew and fix stages and hold repair; the
liberty check of the top's new views.
