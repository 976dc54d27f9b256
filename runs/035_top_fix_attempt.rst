Run 035: the fix stage with the clock tree repair on run 034's top, not routed to its end
========================================================================================

Run 035 is the fix stage on run 034's swapped top in the main build
folder (``make top-fix THREADS=8``), first on the flow of commit 509e329
and then with the clock tree repair and the changes to the stage's
global route below, and a scratch trial of the clock tree repair alone
on the same database. The stamps of every stage to swap matched their
inputs (run 034's databases). No stage after fix ran, and there is no
sign-off run on this run.

The tries of the fix stage
--------------------------

1. Flow of commit 509e329 (incremental global route, the router's
   default of 50 congestion iterations). The repair read as in run 034's
   record; the incremental global route of the 12,503 changed nets had
   not ended after 35 minutes and was stopped. A stack sample showed it in
   FastRoute's maze routing (``mazeRouteMSMD`` under
   ``GlobalRouter::updateDirtyRoutes``).
2. The same with ``-congestion_iterations 10`` (the global-route stage's
   CONGESTION_ITERATIONS): stopped after 47 minutes in the same place.
3. Commit a5ce34d (the clock tree repair ahead of the repair, and a global
   route of the whole design in place of the incremental one): stopped
   at ``repair_design`` with EST-0104 (inconsistent parasitics state)
   after the tree repair's edits.
4. Commit 8e86f6a (the estimate and the extraction read again after the
   tree repair). This try ran through its repair and global route, and
   its detailed route is described below.

The clock tree repair (``build/gbp_top/fix/edits.txt``)::

  register bel_data[2]/CLK: from branch net clknet_1_0__leaf_u_dump_unit.output_clk to leaf net clknet_leaf_22_u_dump_unit.output_clk, 1.1 um away
  register bus_data[491]/CLK: ... to leaf net clknet_leaf_25_u_operand_sequencer.bus_clk, 3.7 um away
  register u_result_collector.belief[52]/CLK: ... to leaf net clknet_leaf_28_u_result_collector.belief_clk, 2.1 um away
  register collector_message_data[264]/CLK: ... to leaf net clknet_leaf_25_u_result_collector.result_clk, 2.1 um away
  register u_operand_sequencer.capture_belief/CLK: ... to leaf net clknet_leaf_33_clock_band_registers_3, 0.7 um away
  leaf buffer clkbuf_3_1_0_u_result_collector.g_sum_beat[0].sum_clk (9 registers, 1 dummy load): moved 58.7 um to the registers' centre
  leaf buffer clkbuf_3_3_0_u_result_collector.g_sum_beat[1].sum_clk (10 registers, 1 dummy load): moved 63.4 um to the registers' centre

The stage's summary (``build/gbp_top/fix/summary.txt``, the repair timed
on placement estimates of the nets that it changes and the extraction of
the others)::

  routed   slow  setup worst    -29.0 ps  total      -29.0 ps  hold worst    -82.0 ps
  routed   fast  setup worst    217.6 ps  total        0.0 ps  hold worst    -79.8 ps
  routed   electrical violations 656 (slew and capacitance, both corners)
  tree: edits 7; nets changed 14; cells moved 4
  repaired slow  setup worst     35.6 ps  total        0.0 ps  hold worst     10.0 ps
  repaired fast  setup worst    217.6 ps  total        0.0 ps  hold worst     10.0 ps
  repaired electrical violations 204 (slew and capacitance, both corners)
  cells new, resized or moved 6863; nets changed 12514

The hold repair found 3,434 endpoints under the 10 ps margin and reports
2,711 hold buffers; it added 6,692 BUFx2 cells (``hold*``), which with
one slew buffer and 170 resized cells make the 6,863. The standard cells
then number 73,130 with 10,081.7 um2 of cell area, taps, fill and
decaps left out (run 034's final stage: 66,962 cells), and all cells
with the tiles, SRAMs and taps take 109,443.0 um2, 78.9% of the core
(run 034: 108,952.4 um2, 78.5%).

.. image:: images/035_top_fix_repair.png
   :width: 600

The repaired top before its detailed route (``build/gbp_top/fix/reroute.odb``,
drawn by ``flow/common/picture.py`` with ``PICTURE_MARK`` naming the 6,693
cells added to the swapped database): the new cells, in magenta, stand
mostly in the band's southern half between and below the message and
belief SRAM tiers, and along the channels at the four mouths.

The whole-design global route took 2 minutes and ended with congestion
(``build/gbp_top/fix/congestion.rpt``): 4,671 tracks over on 2,513 gcell
edges, against 87 tracks on 83 edges after the global-route stage (run
032). Counted by the tiles' and channels' outlines, 3,991 lie in the
east column (2,339 horizontal in its channels, 1,523 horizontal and 129
vertical over its tiles), 570 in the west column and 110 in the band.
The worst entries stand at the east column's west end, in channel C12
and over tile 3, with a capacity of one or two tracks::

  Horizontal congestion  capacity:1 usage:3 overflow:2  (287.85, 100.89) - (288.42, 101.46)
  Horizontal congestion  capacity:2 usage:4 overflow:2  (286.71, 89.49) - (287.28, 90.06)

Its detailed route (12,514 nets without wires) stopped with DRT-1231 on
``u_feeder1.result_data[90]``'s scan enable pin 12 minutes into its first
pass (29,629 violations at 60% of it). The first further try in a session
of its own (``reroute_1.log``, 2,574 s) read 54,767 violations after its
first pass and 23,025 after its second, and stopped with DRT-1231 on
``bus_data[500]``'s scan enable pin in its third. The second try
(``reroute_2.log``, both pins' nets unwired) read 54,777, 22,835, 19,606
and 16,198 violations after its first four passes (88 minutes) and was
stopped in its fifth, so the stage has no output and the final, GDS and
view stages did not run. The slew stage's
route of run 034 (1,124 split nets, incremental global route) began at
41,783 and read 4,485 after its second pass.

The fix stage now goes back to the incremental global route, started
before the tree repair so that it follows the repair's changes too, with
the global-route stage's 10 congestion iterations (commit f418ebb). A
scratch run of that form with 2 congestion iterations (``make -f`` on
the stages with ``CONGESTION_ITERATIONS=2``, a scratch stage folder, 6
threads) made the same seven tree edits, ran the repair without
EST-0104 to the same figures (6,863 cells, 12,514 nets) and was still in
FastRoute's maze routing under ``updateDirtyRoutes`` 38 minutes into the
incremental route when it was stopped: the congestion iterations do not
bound that route at this number of changed nets.

Trial of the clock tree repair
------------------------------

A scratch session on run 034's swapped database
(``build/gbp_top/swap/swap.odb``, its own extraction) made the same seven
edits as above with the same code run as a script of its own, legalised
the four moved cells, routed the 14 changed nets incrementally and
routed them in detail. That route stopped with DRT-1231 on
``u_feeder1.result_data[90]``'s scan enable pin, and
``flow/common/reroute.tcl`` routed them in a session of its own in 35.7
minutes (272, 27, ... 2 violations; the two are the M2 spacing
violations of run 034 at the east column's west edge, on the same two
nets). On the route's own extraction at SS (the flow's extraction, not
the sign-off command's):

- the 19 registers behind the two moved leaf buffers read at most
  46.8 ps of clock slew (133.6 to 134.2 ps and 78.2 to 86.4 ps on the
  extraction before the edits), and ``u_result_collector.belief[52]``
  under 45 ps (111.5 ps before); those are the 20 pins that run 034's
  sign-off run read over the 60 ps limit at TT;
- ``bel_data[2]`` arrives at 753.9 ps against 753.2 and 754.6 ps for
  ``bel_data[3]`` and ``bel_data[1]`` (718.1 ps before the edits on the
  same extraction); it was the one port register over the port skew
  limit in run 034;
- setup -29.0 ps at SS, hold -82.2 ps at SS and -79.9 ps at FF, 656
  electrical violations (before: -29.0, -82.0, -79.8 and 656).

No sign-off run judged the trial.

The two M2 spacing violations
-----------------------------

Both lie at the west edge of the east column's obstruction (x =
274.320 um on tiles 1, 3, 5 and 7). The top's M3 tracks lie at 9 nm plus
a multiple of 36 nm; the east column's tiles stand at x = 273.456 um, so
that an M3 track runs 27 nm west of that edge (x = 274.293 um). A wire
there keeps its M3 spacing, but a via down to M2 on it takes its M2
enclosure to 13 nm from the obstruction. The west column's tiles (x =
1.104 um) have tracks 15 and 51 nm from their edge, and no violation.
Every route since run 032's has left one or two such vias, and the
router's further passes do not remove them. Placing the east column on
a multiple of 144 nm from the west column (the least common multiple of
the M5 pitch of 48 nm, on which the floorplan places the tiles, and the
M3 pitch), x = 273.408 um, would give it the west column's track phase;
that needs the top's floorplan again and has not been run.

Not done in this run: a routed fix stage, the final, GDS and view
stages, and any sign-off run.
