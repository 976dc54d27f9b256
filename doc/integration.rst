Integration notes
=================

Pembroke-GBP is delivered as one hard macro, ``gbp_top``, with the eight
``gbp_tile`` copies already placed inside it. The chip receives the GDS,
abstract, netlist, parasitics, timing views and constraints of both levels,
and the pin order. The behaviour at the ports is in the interface document.
These notes give what the chip needs to place, power, clock and time the
macro. The tile is signed off (run 021). The top is not, and its views are
those of run 023's database, whose open items the README lists.

Views
-----

We build every view from the repository with ``make tile-gds tile-views``
and ``make top-gds top-views``. The files of a level lie in
``build/LEVEL/final`` and ``build/LEVEL/views``.

============== ============================ ===============================
view           file                         built by
============== ============================ ===============================
GDS            ``final/final.gds``          KLayout, from the routed DEF
LEF abstract   ``views/LEVEL.lef``          ``write_abstract_lef``
Liberty        ``views/LEVEL_slow.lib``,    ``write_timing_model``, one
               ``_typical.lib``,            session for each corner
               ``_fast.lib``
netlist        ``final/final.v``            ``write_verilog`` after fill
SPEF           ``final/final.spef``         OpenRCX on the filled layout
SDC            ``views/LEVEL.sdc``          ``write_sdc`` in the slow session
pin order      ``views/LEVEL_pins.csv``     the slow session
============== ============================ ===============================

* The netlist is written from the final database and leaves out the cells
  without signal pins (taps, fill and decaps).
* The kit has one set of extraction rules, so one SPEF serves the slow,
  typical and fast corners.
* The kit's SRAMs have no layout. The top's GDS holds the tiles' layout but
  leaves the ten SRAM cells empty, so the chip must merge the SRAM layouts
  of its own memory source.
* The abstract obstructs every layer that the level uses over its whole
  area (M1 to M5 on the tile, M1 to M9 on the top), so nothing of the chip
  is routed across the macro.
* Each Liberty view is written from its corner alone, with propagated
  clocks and no source latency. The clock pin carries the macro's own
  clock tree as its minimum and maximum clock-tree path, and the setup,
  hold and clock-to-output arcs are taken from the ports' own pins. The
  view is written without the constraints' driving cells, port loads,
  port delays and derates, because the model would otherwise count them
  into every arc.
* The SDC is the functional mode as the flow read it, with every port
  delay resolved against the register nearest the clock's mean arrival.
  It has no driving cells, for the reason above. The scan shift mode is in
  ``constraints/gbp_top_shift.sdc`` and ``constraints/gbp_tile_shift.sdc``
  only.
* The pin order lists each pin shape with its edge, layer and centre in
  um, edge by edge from the lower end. For a supply strap the edge is
  only the one nearest its centre.

The SRAMs have one Liberty model, which the top reads at every corner, so
every arc of the top's views that passes an SRAM is an estimate at the
slow and fast corners.

Checks of the views
-------------------

Three scripts hold each level's views to its final database and netlist.
Each runs by make on the levels in ``VIEW_LEVELS``.

* ``make check-abstract`` compares the abstract with the final database.
  Every signal and supply pin must be there with its use and direction,
  and every pin shape on the same layer and edge, with each side within
  0.01 um. The macro's size must equal the die.
* ``make check-pin-list`` compares the pin order with the database's pin
  shapes, checks the order along each edge, and on the top holds the
  south edge's signal pins to the bridge's order
  (``flow/top/bridge_bus.csv`` through ``flow/top/pin_order.py``).
* ``make check-liberty`` times the final netlist with its SPEF in OpenSTA,
  one corner a session, under the conditions in which the views are
  written: the level's functional constraints without driving cells,
  propagated clocks, no source latency or derate, every input at 0 ps from
  the clock edge at the clock pin, and 4 fF on every output (the
  constraints' load). It compares each setup and hold arc, each
  clock-to-output table at 4 fF, against both the latest and the earliest
  arrival, and the clock pins' insertion, and fails on any difference over
  5 ps or on an arc that only one of the two has. It takes about 5 minutes
  for the tile and 16 for the top at two threads.

Results of these checks on run 021's tile and run 023's top:

================= =============================== ===============================
check             tile (run 021)                  top (run 023)
================= =============================== ===============================
abstract          pass: 839 signal and 2 supply   pass: 902 signal and 2 supply
                  pins, 893 shapes                pins, 980 shapes
pin order         pass                            pass, 596 south pins in the
                                                  bridge's order
Liberty           fail: clock-to-output           fail: clock-to-output, minimum
                                                  insertion, scan-input setup
================= =============================== ===============================

The largest difference of each kind of arc, the view's value less the
timed netlist's, in ps:

========================= ======= ======= ======= ======= ======= =======
arcs                      tile SS tile TT tile FF top SS  top TT  top FF
========================= ======= ======= ======= ======= ======= =======
setup and hold at inputs  0.00    0.00    0.00    0.00    0.00    0.00
latest clock-to-output    -21.8   -14.5   -10.5   -0.9    -0.7    -0.6
earliest clock-to-output  +23.6   +17.1   +12.8   +42.4   +35.6   +31.6
maximum insertion         0.00    0.00    0.00    0.00    0.00    0.00
minimum insertion         0.00    0.00    0.00    -262.0  -203.1  -169.3
========================= ======= ======= ======= ======= ======= =======

* ``write_timing_model`` indexes a clock-to-output table by the driver's
  whole load, so the load that the next level puts on a pin takes the
  place of the macro's own port wire instead of adding to it. The tile's
  ``res_data[243]`` has 7.8 fF of its own and reads 21.8 ps early at SS.
* A view has one clock-to-output table, which early analysis reads as
  well, but the netlist's earliest arrival lies below it. Hold at the far
  end of an output is therefore optimistic by up to the figures in the
  table when timed on the views. The top's hold misses at FF in run 023
  are the tiles' result outputs into the east feeders, by 5.9 ps on the
  views and by 13.2 ps when timed flat.
* The top's minimum clock-tree path is the arrival at the earliest tile's
  clock pin (``u_tile4``) without that tile's own tree, so it reads up to
  262.0 ps low at SS. The maximum is a register of the top and agrees.
* The top's views have setup arcs at the 152 scan inputs that the timed
  netlist does not check under the functional constraints, while their
  hold arcs agree. We have not traced why.

The flat timing check (``make check-flat-timing``) times the top with the
tiles' netlists and SPEF and does not rest on the tile's views.

Placement and pins
------------------

* The macro is placed unmirrored (R0), with its long side facing south.
  The interconnect bridge stands south of the macro. A mirror about y
  reverses the bridge's order, and a mirror about x takes the pins north.
* Both streams and the register port are on the south edge in the bridge's
  order, on M5. The two 256-bit buses are interleaved byte by byte from
  the west (``fac_data[7:0]``, ``bel_data[7:0]``, ``fac_data[15:8]`` and so
  on), then come the stream control and last the register port with its
  own control. ``clk_core`` is at the middle of the group, with
  ``rst_core_n`` beside it.
* Scan pins are on the north edge, on M5.
* Pin positions are those of the pin order file, which the checks hold to
  the database.

Power
-----

The supply pins are the top's M9 straps, 39 for ``VDD`` and 39 for
``VSS``, each 1.6 um wide and running the height of the macro at a
10.8 um pitch (run 023). M8 and M9 carry only the macro's own mesh. The
chip's grid must connect to every strap.

The static IR-drop limit of 3% per rail is shared out as 1% inside each
tile, from its M5 supply straps down, and 2% in the top, from the M9
straps down to the tiles' M5 pins and the top's own cells. Run 021 reads
0.24% in the tile and run 023 reads 1.39% in the top, with ideal supplies
on the M9 straps. The two levels take the whole 3%, so no share is left
for the chip: the supply must reach the M9 straps at its nominal value,
and any drop of the chip's grid down to them adds to the macro's. The
top's analysis loads every tile with its own power from the sustained
workload and every SRAM with the specification's figure (2.5 mW per
256x128 macro and 2.0 mW per 64x256 macro).

Clocks, resets and scan
-----------------------

* ``clk_core`` is 1.0 GHz and ``clk_reg`` 200 MHz. They are asynchronous,
  and every crossing between them is synchronised inside the macro. Each
  clock drives the macro's own tree from its pin, and the Liberty views
  give that tree's insertion at each corner, though the top's minimum is
  low (above).
* Each reset is asynchronous at the pin and synchronised inside, so both
  clocks must run while a reset is held. The minimum low times and the
  rule for ``reg_req`` during a register-port reset are in the interface
  document (Clocks and resets).
* ``scan_mode`` and ``scan_en`` must be tied low in functional use. In
  test, the chains shift at 100 MHz with ``scan_mode`` and ``scan_en``
  high. The top has 152 chains (run 023), none over 700 flops, of which
  ``scan_in[23]`` to ``scan_out[23]`` holds the register clock's flops
  and is timed on ``clk_reg``.

Port timing
-----------

The macro was closed with these budgets outside it, counted from the mean
clock arrival at its port registers, with a BUFx4 driver and a 4 fF load
on every port. Minimum delays are 0, so the macro holds its own ports
without credit from the chip's wires.

============================= ========== ============ =============
ports                         mode       input delay  output delay
============================= ========== ============ =============
``fac_*``, ``bel_*``          functional 450 ps       400 ps
``reg_*``                     functional 2.5 ns       2.5 ns
``scan_*``                    shift      2.5 ns       2.5 ns
============================= ========== ============ =============

The Liberty views give the macro's own side of each port as setup, hold
and clock-to-output arcs from its clock pins, with its insertion inside
them, so the chip times its side of each port on the views.
