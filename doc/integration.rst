Integration notes
=================

Pembroke-GBP is delivered as one hard macro, ``gbp_top``, with the eight
``gbp_tile`` copies already placed inside it. These notes cover what the chip
needs to know to place, connect, clock and time the macro. The behaviour at
the ports is in the interface document.

Views
-----

``make`` builds every view from the repository. For each level we hand off:

============ =====================================================
view         built by
============ =====================================================
GDS          ``make views``, from the final database
LEF abstract ``make views``
Liberty      one file per corner (SS, TT, FF), each written in a
             session with that corner alone
netlist      final Verilog netlist
SPEF         extracted from the final layout, per corner
SDC          ``constraints/gbp_top_func.sdc`` and ``gbp_top_shift.sdc``
pin order    ``flow/top/bridge_bus.csv`` and the derived pin list
============ =====================================================

The Liberty views are written from an SDC without ``set_driving_cell``,
because the timing model would otherwise count the port driver into every
arc.

Placement and pins
------------------

The macro's long side faces south. Both streams and the register port sit
on the south edge in the interconnect bridge's order, so the bridge should
be placed south of the macro. The two 256-bit buses are interleaved byte by
byte from the west: ``fac_data[7:0]``, ``bel_data[7:0]``,
``fac_data[15:8]``, and so on, then the stream control and last the
register port with its own control. ``clk_core`` is at the middle of the
south edge. Scan pins are on the north edge. Signal pins are on M4 to M7,
and the supply pins are the M9 straps.

Clocks and resets
-----------------

* ``clk_core`` is 1.0 GHz and ``clk_reg`` 200 MHz. They are asynchronous,
  and every crossing between them is synchronised inside the macro.
* Each reset is asynchronous at the pin and synchronised inside, so both
  clocks must run while a reset is held. The minimum low times are in the
  interface document.
* The bus master must lower ``reg_req`` while ``rst_reg_n`` is asserted. A
  write cut by the register-port reset then takes effect at most once.
* ``scan_mode`` and ``scan_en`` must be tied low in functional use.

Port timing
-----------

The macro was closed with these budgets, counted from the mean clock
arrival at its port registers, with a BUFx4 driver and a 4 fF load on every
port.

============================= ============ =============
ports                         input delay  output delay
============================= ============ =============
``fac_*``, ``bel_*``          450 ps       400 ps
``reg_*``                     2.5 ns       2.5 ns
``scan_*`` (shift mode)       2.5 ns       2.5 ns
============================= ============ =============

Power
-----

The static IR-drop limit of 3% is shared out as 1% inside each tile and 2%
in the top, from the top's M9 supply pins down to the tiles' M5 pins and
the top's own cells. The top's analysis loads every tile with its own power
from the sustained workload and every SRAM with the specification's figure
(2.5 mW per 256x128 macro and 2.0 mW per 64x256 macro).
