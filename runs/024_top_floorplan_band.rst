Top: floorplan revision 2, the store band between the tile columns
==================================================================

Every top run on the first floorplan (band along the west edge, a 4 um
channel between the tile columns) overflowed its global route, and the
east feeder groups' buses set the worst routed setup path (runs 022 and
023). Revision 2 puts the band, 128.06 um wide, between the two tile
columns, with the SRAMs in two tiers at the channel mouths between three
logic strips of about 18 um, and the stream and register pins in one
group of 114.24 um under the band, centred on ``clk_core``
(``flow/top/floorplan.py``, commit c6a4241). This run judged it at
placement and at a trial global route, on run 022's synthesised and
scanned netlist, which has no mouth registers yet
(``ALLOW_NO_MOUTH_REGISTERS = 1``). Nothing was routed in detail.

The floorplan stage wrote::

  floorplan: die 418.824 x 335.070 um (140335 um2), core 416.664 x 332.910 um
  floorplan: band 145.392 to 273.456 um (128.064 um, 125.904 um inside the halos), logic strips 18.253, 18.198 and 18.253 um
  floorplan: SRAM tiers at y 60.480 um (factors, across C12) and 195.504 um (messages, across C34)
  floorplan: C12 9.990 um, C23 3.780 um, C34 9.990 um
  floorplan: 596 south pins at 0.192 um, x 152.364 to 266.604 um, clk_core at 209.388 um

The floorplan check (``scripts/check_floorplan.py gbp_top``) passed all
45 lines on the placed database. On a scratch copy with ``u_tile3``
moved 6 um north it failed 7, among them::

  FAIL u_tile1 to u_tile3: 15.990 um channel (at most 10.0 um), pins facing
  FAIL C34: u_tile3 R0 u_tile4 MX u_tile5 MX, pins not facing across it

Placement
---------

The placement stage read setup +19.3 ps at SS and hold +8.9 ps at FF
(run 022's: +21.3 and +9.8), with 55,426 cells at 76.9% of the free
area. Of each feeder group's cells, 805 to 809 of 809 stand in its
channel. Logic crowds the band's lower half and middle strip, and the
message tier's strips and the north end stay nearly empty.

.. image:: images/024_top_place.png
   :width: 600

Trial global route
------------------

A scratch session routed the placed database globally with ideal clocks,
the flow's layer adjustments and ten overflow iterations, and the same
script ran on run 022's placed database for comparison.

=========================== ============ ==============
figure                      revision 2   run 022 placed
=========================== ============ ==============
overflow, tracks            302          1,027
on M2                       16           209
on M4                       116          242
on M5                       1            0
on M6                       169          572
on M7                       0            4
in the band                 180          0
over the tiles              96           503
at the mouths               22 (C12)     2
in the channel halves       4            520
wire length, um             1,428,965    1,527,268
=========================== ============ ==============

All of the band's overflow is horizontal, over the factor tier at the
height of C12: the placer put the operand register (``bus_data``) among
the factor banks, at a median y of 88 um, so its nets cross the SRAMs on
M6 to the C12 mouths. The global router counts 25.6% of M4 as reserved,
the layer adjustment alone, while the via stacks under every M5 strap
leave about a fifth of M4's tracks free across a strap pair
(specification, Routing resources), so M4's figure is optimistic.

Bus lengths at placement (half perimeter of a net, Manhattan span of a
register pair):

=================================== ========== ========
figure                              revision 2 run 022
=================================== ========== ========
longest band-to-feeder net          287.1 um   218.5 um
longest feeder-to-collector net     134.3 um   188.2 um
longest operand register pair       358.5 um   436.6 um
longest result register pair        369.3 um   397.1 um
=================================== ========== ========

Outcome
-------

The revision takes the trial overflow from 1,027 to 302 tracks on the
same netlist and empties the channel halves, so it stays. The operand
bus still runs over 350 um from the band's register to the far feeders,
which is what the mouth registers (R3-1) cut: the next run synthesises
the top with them. Not checked here: the clock tree, detailed routing
and sign-off, and the mouth registers' placement, which ran only on a
scratch database whose ``bus_data`` registers were renamed.
