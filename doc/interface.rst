Pembroke-GBP interface
======================

The top, ``gbp_top``, takes factors and priors on a 256-bit factor stream,
returns the beliefs on a 256-bit belief stream, and is configured and started
through a 32-bit register port on its own clock. Everything that a user of
the macro can see is given here. Values are binary32 and follow the
arithmetic of the specification.

Clocks and resets
-----------------

============== ===== ======================================================
port           dir   description
============== ===== ======================================================
``clk_core``   in    core clock, 1.0 GHz
``rst_core_n`` in    core reset, active low, asynchronous to ``clk_core``
``clk_reg``    in    register-port clock, 200 MHz, asynchronous to the core
``rst_reg_n``  in    register-port reset, active low
============== ===== ======================================================

Each reset pin passes a three-flop synchroniser in its own clock domain, for
assertion and for release, and every other register is reset synchronously.
A reset therefore acts only while its clock runs. ``rst_reg_n`` also passes a
second three-flop synchroniser into ``clk_core``, which resets the core-side
state of the register handshake.

============== ====================== ===================================
reset          minimum low time       clocks that must run
============== ====================== ===================================
``rst_core_n`` 8 ``clk_core`` cycles  ``clk_core``
``rst_reg_n``  8 ``clk_reg`` cycles   ``clk_reg`` and ``clk_core``
============== ====================== ===================================

After ``rst_core_n`` is released the core clears its stores, which takes
``INIT_CYCLES = 300`` core cycles at most. From the fourth ``clk_core``
cycle of the reset until the clearing ends, ``fac_ready`` and ``bel_valid``
are low, and a register access that the core has not yet performed waits. A
register request that is waiting then completes afterwards.
``STATUS.INIT_DONE`` is set when the clearing ends.

A core reset alone:

* clears the factor, message and belief stores (every factor invalid, every
  message and belief all +0) and every core register to its reset value;
* abandons a record in progress (nothing of it is applied), a sweep and a
  dump. A cut dump simply stops, without ``bel_last``;
* leaves the register handshake alone. A read acknowledged before the reset
  keeps its data until the bus master ends the handshake.

A register-port reset alone:

* clears the handshake on both sides, so ``reg_ack`` falls by the fourth
  ``clk_reg`` cycle of the reset;
* leaves the core registers, the stores and any command in progress alone.
  A write whose handshake is cut by the reset takes effect once or not at
  all, with the address and data that were presented with its request.

The bus master must lower ``reg_req`` while ``rst_reg_n`` is asserted.

Factor stream
-------------

=============== ===== =================================================
port            dir   description
=============== ===== =================================================
``fac_valid``   in    beat valid
``fac_ready``   out   beat accepted when ``fac_valid`` and ``fac_ready``
``fac_data``    in    256-bit beat: tag in [31:0], 7 values in [255:32]
=============== ===== =================================================

A beat is accepted in a cycle where ``fac_valid`` and ``fac_ready`` are both
high. ``fac_valid`` may fall, and ``fac_data`` change, before a beat is
accepted. Value ``i`` of a beat (``i = 0..6``) is at bits
``[32i+63:32i+32]``, and beat ``j`` of a record carries values ``7j`` to
``7j+6`` of it. Values beyond the record's length are ignored.

Beat tag:

======= ============== ===========================================
bits    field          meaning
======= ============== ===========================================
[1:0]   ``kind``       0 factor, 1 prior, 2 pose, 3 reserved
[3:2]   ``beat``       beat number within the record
[10:4]  ``factor``     factor index (factor records)
[16:11] ``pose_a``     first pose, or the pose of a prior or pose record
[22:17] ``pose_b``     second pose (factor records)
[23]    ``valid``      factor valid (factor records)
[31:24] reserved       ignored
======= ============== ===========================================

Records:

======== ===== ====== ========================================================
kind     beats values effect
======== ===== ====== ========================================================
factor   4     27     replace factor ``factor`` (factor order)
prior    2     9      add 9 values to belief ``pose_a`` (Gaussian order)
pose     2     9      set belief ``pose_a`` (Gaussian order)
======== ===== ====== ========================================================

Only the tag of beat 0 is read for the record's fields. A later beat must
have the same ``kind`` and the next beat number.

Framing
~~~~~~~

The record unit accepts beats only while no command is waiting or running,
except for the remaining beats of a record whose beat 0 it has taken.

* A beat 0 of kind 0 to 2 starts a record.
* While a record is open, a beat of its kind with the next beat number
  extends it. The record's last beat closes it and the record is applied.
* Any other beat while a record is open abandons the record, and nothing of
  it is applied. If that beat is a beat 0 of kind 0 to 2, it starts a new
  record. Otherwise it is dropped.
* With no record open, every beat other than a beat 0 of kind 0 to 2 is
  accepted and dropped.
* While a command is waiting, a beat that abandons the open record is
  dropped and starts no record.

From the last beat of a record until its last store write, ``fac_ready`` is
low. One record is applied at a time.

Applying a record
~~~~~~~~~~~~~~~~~

A factor record for factor ``f`` does this, in order:

1. If the stored factor ``f`` is valid, with poses ``a`` and ``b``, the
   stored message to ``a`` is subtracted from belief ``a`` and the stored
   message to ``b`` from belief ``b``, value by value
   (``B[i] = FMS(M[i], ONE, B[i])``).
2. Both stored messages of ``f`` are set to +0.
3. The new factor is stored with its poses. It is valid if the tag's
   ``valid`` bit is set and ``pose_a`` differs from ``pose_b``. A record
   with ``valid`` clear removes the factor.

A prior record for pose ``p`` adds its values to belief ``p``
(``B[i] = FMS(P[i], MINUS_ONE, B[i])``).

A pose record for pose ``p`` first sets to +0 the stored message to ``p`` of
every valid factor that has ``p`` as either pose, and then sets belief ``p``
to the record's values. This reuses a pose row as the window slides, and it
clears a belief that holds a NaN or infinity. Clearing the messages keeps
a later factor record from folding an old message out of the new belief.

Belief stream
-------------

=============== ===== ===================================================
port            dir   description
=============== ===== ===================================================
``bel_valid``   out   beat valid
``bel_ready``   in    beat taken when ``bel_valid`` and ``bel_ready``
``bel_data``    out   256-bit beat: tag in [31:0], 7 values in [255:32]
``bel_last``    out   with the final beat of a dump
=============== ===== ===================================================

A dump sends all 64 beliefs in pose order, two beats a pose. Beat 0 holds
values 0 to 6 in Gaussian order and beat 1 values 7 and 8, with the unused
value fields zero. The tag holds the pose in bits [5:0] and the beat number
in bit 6, other bits zero. ``bel_last`` is high with beat 1 of pose 63.
``bel_data`` and ``bel_last`` hold their values while ``bel_valid`` is high
and ``bel_ready`` is low. Once raised, ``bel_valid`` stays high until its
beat is taken, unless a core reset cuts the dump. Because nothing else runs
during a dump, backpressure changes only its timing.

Register port
-------------

=============== ===== ==================================================
port            dir   description
=============== ===== ==================================================
``reg_req``     in    request, four-phase handshake with ``reg_ack``
``reg_we``      in    1 for a write
``reg_addr``    in    byte address, [1:0] ignored
``reg_wdata``   in    write data
``reg_ack``     out   acknowledge
``reg_rdata``   out   read data, valid while ``reg_ack`` is high
=============== ===== ==================================================

All are on ``clk_reg``. The master raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, waits for ``reg_ack``, lowers
``reg_req``, and waits for ``reg_ack`` to fall before the next request. The
port captures the request's fields in the register clock domain when it
first sees ``reg_req``, and performs the access with those captured values
even if the master changes them later. ``reg_rdata`` is stable from the rise
of ``reg_ack`` until it falls. After a write it keeps the data of the last
read, or 0 after a register-port reset.

Registers
~~~~~~~~~

======== ================ ===== ========= ====================================
address  name             type  reset     description
======== ================ ===== ========= ====================================
0x00     ``ID``           RO    47425031  identifies the block (hex)
0x04     ``CTRL``         WO    0         bit 0 ``START``, bit 1 ``DUMP``
0x08     ``SWEEPS``       RW    1         [15:0] sweeps per start command
0x0C     ``STATUS``       RO    0         see below
0x10     ``SWEEP_CYCLES`` RO    0         [15:0] sweep time of the last start
0x14     ``SWEEPS_DONE``  RO    0         [15:0] sweeps completed
0x18     ``RECORDS``      RO    0         [15:0] records applied
======== ================ ===== ========= ====================================

Other addresses read as 0 and ignore writes. Bits outside a register's
field read as 0 and ignore writes. Writes to read-only registers are
ignored, and ``CTRL`` reads as 0.

``STATUS`` bits: 0 ``INIT_DONE``, 1 ``RECORD_BUSY`` (a record is open or
being applied), 2 ``SWEEP_BUSY`` (a start is waiting or running), 3
``DUMP_BUSY`` (a dump is waiting or running).

Commands
~~~~~~~~

Writing 1 to ``CTRL.START`` requests ``SWEEPS`` sweeps, and ``CTRL.DUMP``
requests a dump. A command is accepted when the core performs the write,
and begins in the next cycle, or in the cycle after the record or command
that it waits for ends.

* A start written while a start is waiting or running is ignored, and so is
  a dump written while a dump is waiting or running. A repeated write
  therefore has no further effect while its command is still busy.
* A command waits while a record is open or being applied. A record whose
  beat 0 is accepted in the same cycle as a command is accepted goes first.
  This holds also for a beat 0 that abandons an open record.
* While a command is waiting or running, no new record starts, so
  ``fac_ready`` is low except for the remaining beats of an open record.
* When both are waiting, the sweeps run first, then the dump. A dump
  therefore holds every record accepted before its command and, if a start
  was accepted before or with it, the result of those sweeps. A start
  accepted while a dump waits also runs first, and the dump holds its
  result.
* A start with ``SWEEPS = 0``, or with no valid factor, ends without an
  issue.

The sweep count is taken from ``SWEEPS`` when the start begins, not when
``CTRL`` is written. A command ends once its last message has left the
in-flight set.

``SWEEP_CYCLES`` is cleared when a start begins, and then holds the largest
interval between the first issues of consecutive sweeps, in core cycles,
saturating at 0xFFFF. ``SWEEPS_DONE`` grows, when a start ends, by the
sweep count that the start took when it began. ``RECORDS`` counts records
applied, including removals. ``SWEEPS_DONE`` and ``RECORDS`` wrap at 2^16.

A sweep of 128 valid factors takes 1,536 cycles when a message is issued in
every slot. A slot stays idle when every edge in the scheduler's window waits
on a message in flight, which depends on the graph. On the model's 5,000
draws of each of its two graph recipes (model document, Workload),
``SWEEP_CYCLES`` never exceeded 1,536, and other graphs may read more.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A register write and a sweep cannot meet on one resource, because the
  registers are not read by the sweep after it begins. A ``SWEEPS`` write
  during a sweep applies to the next start.
* A record and a command: the rules above fix the order.
* A read of ``STATUS`` in the cycle that a command is accepted or ends may
  show either value.

Latencies
---------

The maxima below hold outside resets and the clearing, and those of the
records while no command waits. They are in ``clk_core`` cycles unless
marked.

======================================== ========================= ===========================
from                                     to                        at most
======================================== ========================= ===========================
``reg_req`` rising                       ``reg_ack`` rising        5 ``clk_reg`` cycles, 7 if
                                                                   ``reg_req`` rises in the
                                                                   first two ``clk_reg``
                                                                   cycles after ``rst_reg_n``
                                                                   rises
last beat of a factor record             ``fac_ready`` high        32
last beat of a prior record              ``fac_ready`` high        14
last beat of a pose record               ``fac_ready`` high        135
beginning of a start                     its first issue           132 (``SCHED_WINDOW`` 20)
last issue of a start                    its end                   85 (``INFLIGHT_SLOTS`` 15)
beginning of a start that issues nothing its end                   7
beginning of a dump                      its first beat            4
a beat taken                             the next beat of the dump 1, or 2 if ``bel_ready``
                                                                   was low in the cycle
                                                                   before the beat was taken
======================================== ========================= ===========================

Test
----

=============== ===== ===================================================
port            dir   description
=============== ===== ===================================================
``scan_mode``   in    1 in test: reset synchronisers are bypassed
``scan_en``     in    scan shift enable, and test enable of clock gates
``scan_in``     in    ``SCAN_CHAINS`` chain inputs
``scan_out``    out   ``SCAN_CHAINS`` chain outputs
=============== ===== ===================================================

``SCAN_CHAINS`` is ``TOP_SCAN_CHAINS + 8 * TILE_SCAN_CHAINS``. The chains are
stitched after placement. In functional use ``scan_mode`` and ``scan_en``
are held low.

Tile
----

The tile, ``gbp_tile``, is hardened once and placed eight times. Its ports:

================ ===== ==================================================
port             dir   description
================ ===== ==================================================
``clk_core``     in    core clock
``rst_n``        in    synchronous reset, active low
``op_ready``     out   high in the one cycle of every 48 that takes beat 0
``op_valid``     in    a message starts, sampled with ``op_ready``
``op_dir``       in    direction bit, sampled with beat 0
``op_data``      in    512-bit operand beat
``res_valid``    out   high with each result beat
``res_data``     out   288-bit result beat, Gaussian order
``scan_en``      in    scan shift enable
``scan_in``      in    ``TILE_SCAN_CHAINS`` chain inputs
``scan_out``     out   ``TILE_SCAN_CHAINS`` chain outputs
================ ===== ==================================================

``op_ready`` is first high in the cycle after the tile samples ``rst_n``
high, and then every 48 cycles. When ``op_valid`` is high in that cycle,
``op_data`` carries beat 0 in that cycle and beats 1 to 4 in the next four
cycles. The beats are the source belief, the message from the factor to the
source, factor row 0, factor row 1 and the old message from the factor to
the destination. Gaussian rows hold value ``i`` at bits ``[32i+31:32i]``.
Factor row 0 holds factor values 0 to 15, and factor row 1 values 16 to 26
at bits ``[32(i-16)+31:32(i-16)]``, with the factor header above them.
``op_dir`` is 0 when the source is the factor's first pose.

The new message leaves the tile on ``res_data`` with ``res_valid`` high,
and the change follows in the next cycle. ``TILE_LATENCY`` counts the cycles
from the one that carries operand beat 0 to the one that carries the change,
both included, so a change in the cycle after beat 0 would give a latency of
2. The latency is the same for every message, and a frame without
``op_valid`` never raises ``res_valid``.
