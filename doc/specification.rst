Pembroke-GBP specification
==========================

Pembroke-GBP solves a Gaussian belief propagation problem over a sliding
window of 64 planar poses and up to 128 pose-to-pose factors. It is hardened
as one ASAP7 macro, ``gbp_top``, clocked at 1.0 GHz. Eight copies of one
message tile, ``gbp_tile``, do the arithmetic. The top keeps factors,
messages and beliefs in ten SRAMs, schedules the messages, feeds the tiles
and folds their results into the beliefs.

This document fixes the arithmetic, the message computation, the tile and
the top's scheduling rule. Ports, stream records, registers and resets are in
the interface document (``doc/interface.rst``). The Python reference model
in ``model/`` implements every rule given here, bit for bit.

Number format and rounding
--------------------------

Every value is IEEE 754 binary32. We use these rules everywhere:

* Rounding is to nearest, ties to even, exactly once per operation.
* A subnormal input is read as a zero of the same sign.
* A result is first rounded to 24 significant bits with an unbounded
  exponent. If its magnitude is then below 2^-126 it is replaced by a zero of
  the same sign. If its magnitude is 2^128 or more it becomes an infinity of
  the same sign. Tininess is therefore detected after rounding.
* Every NaN result is the canonical quiet NaN ``0x7FC00000``. A NaN input
  always gives the canonical NaN, whatever its payload and sign.

Constants used below: ``ONE = 0x3F800000``, ``MINUS_ONE = 0xBF800000``,
``MINUS_ZERO = 0x80000000``.

Fused multiply-subtract
~~~~~~~~~~~~~~~~~~~~~~~

``FMS(a, b, c) = round(c - a*b)``, computed as the IEEE 754
``fusedMultiplyAdd(-a, b, c)`` under the rules above. In detail:

* Any NaN input, ``0 * inf``, or an infinite product meeting an infinite
  ``c`` of the opposite effective sign gives the canonical NaN.
* An infinite product or an infinite ``c`` otherwise gives that infinity.
* When the exact result is zero, its sign is the sign shared by ``c`` and
  ``-a*b`` if both are zeros of the same sign, and ``+0`` otherwise. So an
  exact cancellation of non-zero terms gives ``+0``.

Three derived forms are used, and each is one FMS with one rounding:

========== ============================ =================================
operation  FMS operands                  result
========== ============================ =================================
subtract   ``FMS(y, ONE, x)``            ``round(x - y)``
add        ``FMS(y, MINUS_ONE, x)``      ``round(x + y)``
product    ``FMS(x, -y, MINUS_ZERO)``    ``round(x * y)``
========== ============================ =================================

``-y`` is ``y`` with bit 31 inverted. A product must not use ``c = +0``,
because ``+0 - x*y`` is the negated product. With ``c = -0`` the result is
``+0`` for a positive zero product and ``-0`` for a negative zero product,
exactly as IEEE 754 multiplication gives.

Reciprocal
~~~~~~~~~~

``RCP(x) = round(1 / x)``, correctly rounded. ``RCP(+-0) = +-inf`` (a
subnormal ``x`` counts as zero), ``RCP(+-inf) = +-0``, and a NaN gives the
canonical NaN. A result below 2^-126 after rounding is flushed to a signed
zero, which happens for ``|x| > 2^126``. No exception flags are kept.

Pivots
~~~~~~

A pivot is not checked. A zero pivot gives an infinite reciprocal, and the
multipliers and updates then carry infinities and NaNs into the message and
the destination belief. A negative pivot is used as it is. A pose record
(interface document, factor stream) is the way to clear a belief that holds a
NaN.

Gaussians and factors
---------------------

A Gaussian is held in information form as 9 values, always in this order,
which is called Gaussian order:

===== ====== ====== ====== ====== ====== ====== ====== ====== ======
index 0      1      2      3      4      5      6      7      8
===== ====== ====== ====== ====== ====== ====== ====== ====== ======
value eta0   eta1   eta2   L00    L01    L02    L11    L12    L22
===== ====== ====== ====== ====== ====== ====== ====== ====== ======

``eta`` is the information vector and ``L`` the upper triangle of the
symmetric precision matrix. Beliefs and messages use Gaussian order.

A factor joins a first pose ``a`` and a second pose ``b``. It holds 27
values, in factor order: the information vector ``F_eta[0..5]`` followed by
the upper triangle of the 6x6 precision ``F[i][j]``, ``i <= j``, row by row
(``F[0][0], F[0][1], ... F[0][5], F[1][1], ... F[5][5]``). Variables 0 to 2
belong to pose ``a`` and 3 to 5 to pose ``b``.

The message computation
-----------------------

A directed message from factor ``f`` to its destination pose ``d`` has a
source pose ``s``, the other pose of ``f``. Its inputs are the source belief
``B_s``, the stored message ``M_fs`` (``f`` to ``s``), the factor, and the
stored message ``M_fd`` (``f`` to ``d``), which the new message replaces.
Its outputs are the new message ``N`` and the change ``D = N - M_fd``.

Joint system
~~~~~~~~~~~~

The working system ``J`` (6x6 upper triangle) and ``J_eta`` (6 values) are
the factor permuted so that the source pose comes first. With the direction
bit ``dir = 0`` the source is the first pose and ``J = F``. With ``dir = 1``
the source is the second pose, and ``J[i][j] = F[p(i)][p(j)]`` and
``J_eta[i] = F_eta[p(i)]`` with ``p(i) = (i + 3) mod 6``; where
``p(i) > p(j)`` the entry ``F[p(j)][p(i)]`` is read. The permutation is a
selection of stored values and involves no arithmetic.

Operations
~~~~~~~~~~

The message takes 82 FMS operations and 3 reciprocals, listed here by
group. Within a group the operations are independent of each other. The
operand roles given are the ones that the model and the RTL use. Since
``a*b`` is exact before the single rounding, swapping ``a`` and ``b`` would
not change any result.

1. Incoming message, 9 operations. For each Gaussian index ``i``,
   ``T[i] = FMS(M_fs[i], ONE, B_s[i])``.
2. Source block, 9 operations. ``J_eta[i] = FMS(T[i], MINUS_ONE, J_eta[i])``
   for ``i = 0..2``, and ``J[i][j] = FMS(T[g(i,j)], MINUS_ONE, J[i][j])`` for
   the six source entries ``i <= j < 3``, where ``g(i,j)`` is the Gaussian
   index of ``Lij``.
3. Pivot steps ``k = 0, 1, 2``, in order. Each step reads the values that
   the earlier steps wrote.

   a. Reciprocal: ``r_k = RCP(J[k][k])``.
   b. Multipliers, ``5 - k`` operations: ``l_m = FMS(J[k][m], -r_k,
      MINUS_ZERO)`` for ``m = k+1..5``, a product ``J[k][m] * r_k``.
   c. Matrix updates: ``J[m][n] = FMS(l_m, J[k][n], J[m][n])`` for every
      ``k < m <= n <= 5``. That is 15, 10 and 6 operations.
   d. Vector updates: ``J_eta[m] = FMS(l_m, J_eta[k], J_eta[m])`` for
      ``m = k+1..5``.

4. New message. ``N`` is, in Gaussian order, ``J_eta[3], J_eta[4],
   J_eta[5], J[3][3], J[3][4], J[3][5], J[4][4], J[4][5], J[5][5]``.
5. Change, 9 operations: ``D[i] = FMS(M_fd[i], ONE, N[i])``.

The count is 9 + 9 + (5 + 15 + 5) + (4 + 10 + 4) + (3 + 6 + 3) + 9 = 82 FMS
operations. The longest dependent chain is incoming message, source pivot,
then three times reciprocal, multiplier and next pivot update, and finally
the change.

Worked case
~~~~~~~~~~~

A two-variable case shows the product sign. With precision
``[[2, -1], [-1, 2]]`` and information ``[1, 0]``, eliminating variable 0
gives ``r = 0.5``, ``l_1 = -0.5``, precision ``2 - (-0.5)(-1) = 1.5`` and
information ``0 - (-0.5)(1) = +0.5``. A product formed with ``c = +0`` would
give ``l_1 = +0.5`` and the wrong results 2.5 and -0.5. The model's unit
tests and the tile bench's directed case hold this case.

Belief fold
~~~~~~~~~~~

The destination belief takes the change, value by value:
``B_d[i] = FMS(D[i], MINUS_ONE, B_d[i])``. Folds into one belief are applied
in the order in which their messages were issued.

Tile
----

The tile has one pivot-reciprocal boundary cell and ``CELLS_PER_ROW`` (N = 2)
fused multiply-subtract cells around a banked register file. A fixed modulo
schedule of 48 slots issues every operation of a message, so each tile takes
a new message every 48 cycles and every message has the same latency. The
schedule table is generated by ``model/schedule.py`` and committed as RTL.

* FMS cell: ``FMS_STAGES = 4`` cycles from operand selection to a result that
  the next operation can select.
* Boundary cell: ``RCP_STAGES`` cycles (at most 10) on the same definition.
  A radix-4 SRT recurrence with a carry-save remainder settles 13 quotient
  digits in five stages of two or three digits.
* The schedule generator finds a 48-slot table with a latency of 63 cycles
  and 58 working words at five reciprocal stages (76 cycles at ten). The
  dependency bound is 56 cycles. The old message to the destination is the
  only value that lives longer than 48 cycles, and it is copied once.
* Every cell result is bypassed to every operand input in the cycle in which
  it leaves the last stage, and is written to the register file at the end of
  that cycle.
* Arithmetic stage registers are named ``<unit>_s<k>_*`` (``fms_s1_*``,
  ``rcp_s3_*``).

Broadcast registers
~~~~~~~~~~~~~~~~~~~

The slot counter, the operand selects and the issue bit steer every cell's
operand multiplexers, and the reciprocal and multipliers of a pivot step
enter the products of both FMS cells. Each cell therefore has its own copy
of these registers, so that no register drives all three cells. Every copy
is written with ``(* keep *)``, which stops synthesis from merging
registers that always hold the same value.

* Row control. ``gbp_tile_operand`` registers the slot, the decoded
  selects and the issue bit in front of each cell (``g_cell[0].u_operand``,
  ``g_cell[1].u_operand`` and ``u_recip_operand``). The slot counter in
  ``u_control`` is a fourth copy, which loads the working words, the result
  words and the operand port register.
* Pivots. The schedule generator puts every multiplier or reciprocal that a
  cell reads from storage into a word of that cell's own pool, so a
  multiplier that both cells read is stored twice. Cell 0 has two such
  words (``g_word[32]`` and ``g_word[50]``) and cell 1 three
  (``g_word[37]``, ``g_word[45]`` and ``g_word[51]``). The boundary cell
  takes its pivot only from the bypass and has none.

Synthesis names a register after its output net, so the cells' slot copies
appear in the netlist as ``fms_slot[5:0]`` (cell 0), ``fms_slot[11:6]``
(cell 1) and ``rcp_slot`` (boundary cell). Select bits for sources that the
schedule never selects are constant and are removed, which leaves 16 of the
28. The netlist also holds two registers that synthesis made from the FMS
cells' issue decode (``fms_next_issue[0]`` and ``fms_next_issue[2]``),
counted below with the issue bits.

The table gives the copies in run 021's routed tile. The centroid of each
group is taken from the final database, in um from the die origin. The
stage registers of cell 0 lie around (126.6, 25.7), those of cell 1 around
(22.1, 23.9) and those of the boundary cell around (69.0, 52.7). The
farthest load is the farthest cell that one register of the group drives,
through buffers and leaving out scan inputs. The distance to the cell runs
from the group's centroid to its cell's, along both axes. The slack is that
of the worst path from the group at SS, which we timed with OpenSTA on the
final netlist and extraction of run 021 with the functional constraints
and propagated clocks.

=================== ==== ============ ======== ======= ========== ===========================
copy                bits centroid     farthest to its  slack (ps) path ends at
                                      load     cell
=================== ==== ============ ======== ======= ========== ===========================
slot, control       6    91.1, 40.9   5.3      n/a     49.4       result word 0 clock gate
slot, cell 0        6    93.3, 38.2   15.7     45.8    54.7       cell 0 operand a register
slot, cell 1        6    54.1, 37.5   4.0      45.6    105.5      cell 1 operand c register
slot, boundary      6    55.2, 39.0   2.0      27.5    693.6      boundary cell issue
selects, cell 0     6    98.0, 34.9   26.4     37.8    75.1       cell 0 first stage
selects, cell 1     8    46.8, 35.0   39.6     35.8    98.4       cell 1 first stage
selects, boundary   2    53.1, 38.6   24.5     30.0    118.9      reciprocal first stage
issue, cell 0       2    102.9, 30.1  6.2      28.1    579.4      cell 0 first stage gate
issue, cell 1       2    60.9, 38.1   31.8     53.0    557.3      cell 1 first stage gate
issue, boundary     1    56.2, 40.9   1.2      24.6    614.0      reciprocal first stage gate
pivots, cell 0      64   77.4, 37.5   2.1      61.0    643.4      cell 0 operand a register
pivots, cell 1      96   65.2, 37.4   31.4     56.6    569.8      cell 1 operand a register
=================== ==== ============ ======== ======= ========== ===========================

Distances are in um. In the same session the tile's worst path has
16.4 ps (``op_data[396]``), as in sign-off run 021b, and that run's own
timing gives the first two rows' paths 49.4 and 54.7 ps.

Placement put every copy but cell 0's issue bit in the register field of
the schedule, between y = 30 and 43 um, while the FMS cells fill the east and west ends and the
boundary cell the north half. A copy is therefore 25 to 61 um from its
cell, and the copies split each register's fanout by cell rather than
shorten its wire. The worst path from any copy is the control's own slot
counter at 49.4 ps. No run has tried another copy count, and we keep one
copy per cell while the paths from the copies keep this margin over the
tile's worst path.

Sign-off run 021b proved every register of the routed netlist equal to the
synthesised netlist and every register of the RTL equal to the routed
netlist, and both lists of unproved points are empty. The checks report
counts rather than names, and every copy in the table is among the
netlist's 4,827 registers. Both compare with ``scan_en`` held at 0. ::

  equiv  registers  4827 of 4827 registers' next states proved equal to the synthesised netlist
  rtl    registers  5105 of 5105 registers' next states proved equal to the RTL

Top
---

Stores
~~~~~~

Every store row is 512 bits, written whole, since the macros have no write
mask. Bank ``k`` of a store holds bits ``[W(k+1)-1:Wk]`` of its rows, for a
bank width ``W``.

========= =============== ========= ==================================================
store     macros          rows      row contents
========= =============== ========= ==================================================
factors   4 x 256x128     2 each    row ``2f``: factor values 0 to 15. Row ``2f+1``:
                                    values 16 to 26 in [351:0], header in [383:352]
messages  4 x 256x128     256       row ``e``: one message in [287:0]
beliefs   2 x 64x256      64        row ``p``: belief of pose ``p`` in [287:0]
========= =============== ========= ==================================================

Bits above the stated fields are written as zero. The factor header holds
``pose_a`` in [5:0], ``pose_b`` in [11:6] and the valid bit in [12].

Command phases
~~~~~~~~~~~~~~

Records, sweeps and dumps never overlap. Only one record is applied at a
time. A command waits for a record in progress, and no new record starts
while a command is waiting or running. The interface document gives the
exact acceptance rules.

Sweeps and the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~

A sweep issues every directed message of every valid factor once. Message
row ``2f`` is the message from factor ``f`` to its first pose ``a`` (source
``b``, ``dir = 1``), and row ``2f + 1`` is the message to its second pose
``b`` (source ``a``, ``dir = 0``).

The edge order of one sweep is: rows ``2f`` for ``f = 0..127``, then rows
``2f + 1`` for ``f = 0..127``, skipping factors that are not valid. A start
command with a sweep count ``S`` forms the sequence of S copies of this
order. The valid bits and poses are those in the factor store when the
command begins, since no record can change them during a command.

Messages are issued in slots of ``SLOT_CYCLES = 6`` core cycles. Slot ``n``
of a command serves tile ``n mod 8`` (plus a fixed offset). In every slot the
scheduler does the following, in this order:

1. Release: every message issued in slot ``m`` with ``n - m >=
   INFLIGHT_SLOTS`` leaves the in-flight set.
2. Window: the window is the first ``min(SCHED_WINDOW, remaining)`` edges of
   the sequence that have not been issued.
3. Selection: the first edge of the window, in sequence order, that is
   eligible is issued in slot ``n``. An edge is eligible when no in-flight
   message has its source pose as destination, and no in-flight message
   belongs to its factor.
4. When no edge is eligible, slot ``n`` stays idle.

The command ends when every edge has been issued and the last message's
belief and message writes are done. Because the tile latency is fixed,
messages complete in issue order, and the result equals a serial execution
of the messages in issue order. Several messages with one destination may be
in flight together, and their folds are applied in issue order.
``INFLIGHT_SLOTS`` covers the time from a message's first store read to its
last belief write, so no belief is read while a write to it is pending.

Every message passes the same pipeline, so each of its store accesses falls
in a fixed cycle. We count cycles from the first cycle of the issue slot.
The operand sequencer reads the five operand rows in cycles 6 to 10, the
first cycles of the next slot. A row reaches the band's operand register two
cycles after its read, and then passes the mouth register of the tile's
feeder group (``OPERAND_MOUTH_STAGES``) and the feeder's operand register, so
beat 0 reaches the tile in cycle 10. The new message leaves the tile
``TILE_LATENCY - 2`` cycles after beat 0 and passes the feeder's result
register, the mouth register (``RESULT_MOUTH_STAGES``) and the band's result
register, where it is held in cycle 74 and written to the message store.
Tile k therefore leaves reset so that its ``op_ready`` is high in phase 4 of
slot k, one phase later than without the mouth stages.

================================ ======== ======= =========
access                           store    cycle   phase
================================ ======== ======= =========
source belief read               beliefs  6       0
message to the source read       messages 7       1
factor rows 0 and 1 read         factors  8, 9    2, 3
old message to the destination   messages 10      4
destination belief read          beliefs  73      1
new message write                messages 74      2
belief write                     beliefs  81      3
================================ ======== ======= =========

The phase is the cycle modulo ``SLOT_CYCLES``. With a message issued in
every slot, no two accesses of one store share a phase. Two rules keep this
for other tile latencies, and neither applies at the present values:

* Where the message write would fall in a message-read phase (1 or 4), or
  the destination read in phase 0, the collector adds one result register,
  which moves every result access one cycle later.
* Where the belief write would fall in phase 0, it waits one cycle and is
  taken from the fold register.

A message is pending from its source read in cycle 6 to its belief write in
cycle 81, 75 cycles. A message issued k slots later reads its source belief
in cycle 6k + 6, so k must be at least 13. The collector also takes each
result's destination from the issue history, which holds the last
``INFLIGHT_SLOTS - 1`` issues. It reads the arriving message's entry in cycle
72 and the next older entry for the forward decision, so the history needs 13
entries and ``INFLIGHT_SLOTS`` must be at least 14.

``INFLIGHT_SLOTS`` is 15. This covers the present tile latency of 63 cycles
and every latency up to 73 cycles. At 74 cycles the issue history would be
one entry short, and from 77 cycles the pending time would also need 16
slots. The 96-cycle limit on the tile latency would need 19. The reference
model computes both needs from the parameters, and the collector checks them
in simulation.

Belief read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~

The destination belief is read ahead of the change, added to it in three
beats of three values, and written back as one row. The row is read in cycle
73, one cycle before the new message reaches the band's result register. Its
beats enter the adder in cycles 75 to 77, with the change held in that
register, and the row is written in cycle 81. This takes 8 cycles, while
results of one destination can arrive 6 cycles apart. The
adder therefore forwards its own output to a later update of the same
belief. Whether to forward is decided when the belief is read: every update
of that row whose write is still pending at the read supplies the operand,
even if its write lands before the later update's beat enters the adder.
Deciding at the adder input instead loses one update whenever a write lands
between the read and the beat, which the pipeline model below shows.

The performance counter records, for each sweep after the first, the number
of core cycles between the first issue of the previous sweep and the first
issue of this one. ``SWEEP_CYCLES`` holds the largest such interval of the
last start command. A full window of 128 factors takes 256 slots, or 1,536
cycles, when no slot is idle.

A message into a pose holds back every edge out of that pose for
``INFLIGHT_SLOTS`` slots, and around a pose of high degree such edges gather
at the head of the window. The in-flight time is therefore kept close to the
pipeline's need, and the window is long enough to reach past such a group.
With ``SCHED_WINDOW`` 20 and ``INFLIGHT_SLOTS`` 15 the model's
``SWEEP_CYCLES`` is 1,536 on every one of 5,000 seeded draws of each workload
recipe (model document, Workload).

Floorplan
---------

Tile
~~~~

The tile's outline is sized from its post-scan cell area, with 16% allowed
for the clock tree, repair and taps, at the 58% utilisation that the routed
tile must show. At the trial netlist the post-scan area was 5,060 um2, so
the core is 5,060 x 1.16 / 0.58 = 10,120 um2, at an aspect of 1:2 that is
142.56 x 71.28 um, and the die is 144.29 x 73.44 um (run 002). All 839
signal pins are on M5 along the south long edge, placed at the same fraction
of the edge for matching operand and result bits, so that a tile mirrored
about x faces its feeder channel with the same order. The grid has M1 and
M2 rails and M4 and M5 straps, and the M5 straps are the tile's supply pins.
Signals route on M2 to M5.

Top
~~~

The eight tiles stand in two columns of four, flush with the core's west
and east edges, and the store band runs the full height between them.
Rows 1 to 4 count from the south, with ``u_tile0``, ``u_tile2``,
``u_tile4`` and ``u_tile6`` in the west column and the odd tiles in the
east. Row 1 is mirrored about x and row 2 is not, so their pins face each
other across channel C12, and rows 3 and 4 face each other across C34 in
the same way. Each channel half holds one feeder group, and its buses
reach the band through that channel's mouth without crossing another tile
or channel.

============= ============ ========================= ===============
feeder group  channel half tiles                     mouth
============= ============ ========================= ===============
``u_feeder0`` C12 west     ``u_tile0``, ``u_tile2``  ``u_mouth0``
``u_feeder1`` C12 east     ``u_tile1``, ``u_tile3``  ``u_mouth1``
``u_feeder2`` C34 west     ``u_tile4``, ``u_tile6``  ``u_mouth2``
``u_feeder3`` C34 east     ``u_tile5``, ``u_tile7``  ``u_mouth3``
============= ============ ========================= ===============

We derive the outline from the tile's abstract (144.29 x 73.44 um), a
1.08 um core margin and the 0.27 um row grid:

* Height: a 10.26 um south strip, four tiles, C12 and C34 of 9.99 um, C23
  of 3.78 um and a 5.13 um north strip give a die of 335.07 um.
* Width: 1.25 times the height, on the site grid, is 418.82 um, with a core
  of 416.66 um. The tile columns take 2 x 144.29 um, and the west column
  stands 0.024 um in from the core edge so that its origin lies on the M5
  track pitch. The band is the remaining 128.06 um, or 125.90 um between
  the tiles' 1.08 um halos. A band of 130 um would make the die 1.256:1.
* Area: 418.82 x 335.07 um is 140,335 um2, within the specification's
  limit of 140,400 um2.

The requirement that channels between tiles are at most 10 um applies to
every gap between two adjacent tiles, that is C12, C23 and C34 in each
column. The band between the columns is the top's own store and logic
region, not a channel, so ``u_tile0`` and ``u_tile1`` stand 128.06 um
apart.

Store band
^^^^^^^^^^

Eight 256x128 SRAMs side by side would need 133.8 um, so they stand in two
tiers of four. A column two SRAMs high needs 169.08 um, but the band is
only 150.66 um tall between the mouths and 73.44 and 78.57 um beyond them,
so each tier stands across one mouth. Over an SRAM only M6 runs east to
west, and a tier reaching the band edge would close the mouth beside it.
Logic strips therefore run along both band edges and down the middle, with
the SRAMs between them in pairs of columns back to back. The three strips
share 128.06 - 2 x 1.08 - 2 x (2 x 16.72 + 2 x 1.08) = 54.70 um, and every
strip must keep at least 12 um for cells.

====== ====== ============ ==================================================
x from x to   part         contents
====== ====== ============ ==================================================
146.47 164.72 west strip   C12 and C34 west mouths, bank 0 pins (18.25 um)
165.81 182.53 column 0     bank 0, R0 (pins west)
182.53 199.25 column 1     bank 1, MY (pins east)
200.33 218.52 middle strip bank 1 and 2 pins, belief bank pins (18.20 um)
219.60 236.32 column 2     bank 2, R0 (pins west)
236.32 253.04 column 3     bank 3, MY (pins east)
254.12 272.38 east strip   C12 and C34 east mouths, bank 3 pins (18.25 um)
====== ====== ============ ==================================================

====== ====== ============ ==================================================
y from y to   part         contents
====== ====== ============ ==================================================
1.08   11.34  south strip  port buffers, first stream and register-port
                           registers
11.38  58.18  south end    belief banks under the column pairs, record and
                           dump units, register port
60.48  144.48 lower tier   factor banks 0 to 3, across C12 (84.78 to 94.77)
144.48 195.50 middle       rows across the whole band, between the tiers
195.50 279.50 upper tier   message banks 0 to 3, across C34 (245.43 to 255.42)
279.50 333.99 north end    rows across the whole band
====== ====== ============ ==================================================

Positions are in um. The strips' ranges and widths are those of their
cell rows, between the macros' 1.08 um halos.

The lower tier starts right above the belief banks, and the upper tier is
its mirror image about the middle between the mouths. The factor store
takes the lower tier because its one writer is the record unit at the
south end, which writes 512-bit rows taken from the factor stream. That
is the widest store path leaving the south end. The message store is
written by the result collector, whose register merges the result buses
of all four mouths and so belongs in the middle of the band, equally near
both tiers. Both stores are read into the operand register, which feeds
all four mouths. The belief banks face the middle strip, beside the record
unit, the dump unit and the collector's read-modify-write.

Registers at the channels
^^^^^^^^^^^^^^^^^^^^^^^^^

* Each feeder register is fixed for global placement in its channel half,
  at the tile pins that it drives or reads, which lie at the same x on both
  facing tiles.
* Each mouth registers its group's operand and result buses once more, in
  the band's edge strip at the end of its channel. Its registers are fixed
  for global placement in the strip rows nearest the channel's centre,
  filling at most 60% of each row to leave room for buffers and clock
  leaves. The floorplan stops on a netlist without mouth registers unless
  ``ALLOW_NO_MOUTH_REGISTERS`` is 1, which only a trial on an older
  netlist may set.
* Repair and legalisation may resize and move both kinds afterwards.
* C23 lies between the backs of rows 2 and 3 and leads nowhere. A soft
  blockage keeps logic out of it and lets repair place repeaters there.

Pins and power
^^^^^^^^^^^^^^

* The south edge carries both streams, interleaved byte by byte in the
  bridge's order from the west, then the stream control, then the register
  port with its own control last (``flow/top/bridge_bus.csv``). The 596
  pins lie on every fourth M5 track (0.192 um) in one group of 114.24 um
  under the band, from x = 152.36 to 266.60 um. ``clk_core`` is at the
  middle of the edge (x = 209.39 um), with ``rst_core_n`` beside it.
* Scan pins are on the north edge, each tile's above its column and the
  top's own above the band.
* The top's grid runs M5 and M6 straps over the cells and SRAMs, M7 straps
  joining M6 to an M8 and M9 mesh, and the M9 straps are the supply pins.
  Its M6 straps run along the tiles' pin edges, and each pair stands at
  least 1 um from every pin edge (1.284 um on these rows), so that the
  router reaches the tiles' M5 pins from above (run 011).

The first floorplan (runs 003 to 023) had the band along the west edge
and a 4 um channel between the tile columns. The east feeder groups' buses
then crossed the west tiles and the crossings of C12 and C34 with that
channel, the global route overflowed in every run, and the path of about
300 um from the east feeders to the collector set the worst routed setup
slack. With the band between the columns, every bus stays in its own
channel half, and the mouth registers cut the longest segment to about one
tile length.

Routing resources
~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7. M2, M4 and M6 run east-west and M3, M5
and M7 north-south, on pitches of 0.036, 0.036, 0.048, 0.048, 0.064 and
0.064 um (the ASAP7 technology LEF and the platform's track definitions).
M2 has six free tracks in each 0.27 um row besides the rail. The tile's
obstruction covers M1 to M5, so over a tile only M6 and M7 are free.

A track is usable where it keeps the technology LEF's spacing to the top's
power grid. A shape wider than the minimum needs 0.072 um on M4 to M7, so
each strap costs more tracks than its own width:

* An M6 strap pair (two 0.288 um straps 0.096 um apart, pitch 5.4 um)
  takes about 13 of the 84 M6 tracks in each pitch. Two pairs lie inside
  each of C12 and C34, 1.284 um from the pin edges.
* An M7 strap pair (two 0.544 um straps 0.544 um apart, pitch 21.6 um)
  takes 23 or 24 of 337 tracks.
* An M5 strap pair of the core grid (two 0.12 um straps 0.072 um apart,
  pitch 5.4 um) takes 10 of 112 tracks.
* Every M5 strap reaches the M2 rails of its net through a via stack with a
  0.12 x 0.046 um M4 pad on each rail. An M4 wire that passes a strap pair
  must clear a pad on every rail, and only 10 of the 45 M4 tracks in eight
  rows do. In rows of cells M4 therefore keeps 22% of its tracks for wires
  that pass the straps. The halo rows beside the tiles have no rails and
  keep all of theirs.

We keep 10% of every layer's usable tracks in reserve, for the vias of wires
that change layer in a crossing and for the nets that the slew and fix
stages route again. Those stages changed 283 to 729 nets in runs 022 and
023, and their incremental routes went around full gcells (run 023). The
counts below take every track against the strap positions of run 023's
power grid stage. The new floorplan keeps them, since its tile rows and
channels stand where they did.

Each feeder group exchanges 817 wires with the band: the operand bus of 518
(data and control), the result bus of 289, the group's reset, check enable,
scan enable and two tile resets, its clock branch and about four scan
stitches (an estimate, since the chains are stitched by placement). Each
tile has 839 signal pins on its channel edge, and its 32 scan pins come
down over its column from the north edge.

Mouths
^^^^^^

A group's wires reach its channel half through the mouth or on M6 over the
two tiles that face the channel, and drop into the channel on M7 near their
feeder registers.

======== ====================== ============= ============= ===== ====
mouth    channel section        M6 over the   after reserve wires use
         (M2 + M4 + M6)         facing tiles
======== ====================== ============= ============= ===== ====
C12 west 229 + 82 + 130 = 441   977 + 963     2,143         817   38%
C12 east 229 + 82 + 130 = 441   977 + 963     2,143         817   38%
C34 west 229 + 81 + 130 = 440   963 + 976     2,141         817   38%
C34 east 229 + 81 + 130 = 440   963 + 976     2,141         817   38%
======== ====================== ============= ============= ===== ====

The channel section alone holds 397 wires after the reserve, so about 420
wires of each group, some 210 over each facing tile, must take M6 over the
tiles. The feeder cells' own pins take much of the channel's M2, which moves
more of them there.

In front of each mouth the buses turn north in the band's edge strip,
towards the operand register and the collector between the SRAM tiers.
They share the strip with the 267 signal pins of the SRAM column that faces
it, and M5 and M7 over that column add vertical tracks.

============ =============== =========== ============= ===== ====
edge strip   M3 + M5 + M7    SRAM column after reserve wires use
                             (M5 + M7)
============ =============== =========== ============= ===== ====
west, 18.25  475 + 340 + 262 319 + 239   1,471         1,084 74%
east, 18.25  475 + 341 + 263 319 + 239   1,473         1,084 74%
============ =============== =========== ============= ===== ====

The edge strips are the fullest crossing of the top, and we should read
their use in the first global route of this floorplan before the strips are
narrowed.

Channel halves
^^^^^^^^^^^^^^

Along a channel half the section of the mouth table carries the buses from
the mouth, 817 wires at the mouth end and none at the far end. Across it,
at the middle rows where the feeder registers stand, pass the far tile's 839
pins and the wires that drop from M6 over that tile.

=========== ====================== ============= ===== ====
half        across (M3 + M5 + M7)  after reserve wires use
=========== ====================== ============= ===== ====
C12 west    3,792 + 2,737 + 2,098  7,764         1,049 14%
C12 east    3,792 + 2,742 + 2,095  7,766         1,049 14%
C34 west    3,792 + 2,737 + 2,098  7,764         1,049 14%
C34 east    3,792 + 2,742 + 2,095  7,766         1,049 14%
=========== ====================== ============= ===== ====

At the pin edges, in the halo rows, all 3,006 M5 tracks are free, against
839 pins at a pitch of at least 0.144 um.

Tile rows
^^^^^^^^^

Over a tile the band's wires cross its band-side edge on M6 and turn down
on M7. The scan wires of the tiles below also cross it on M7 (rows 2 and 3
carry two tiles' 64, row 4 four tiles' 128).

=== ========= ============= ===== ==== ========= ============= ===== ====
row M6 across after reserve wires use  M7 across after reserve wires use
=== ========= ============= ===== ==== ========= ============= ===== ====
1   977       879           210   24%  2,095     1,886         210   11%
2   963       867           210   24%  2,095     1,886         274   15%
3   963       867           210   24%  2,095     1,886         274   15%
4   976       878           210   24%  2,095     1,886         338   18%
=== ========= ============= ===== ==== ========= ============= ===== ====

The west tiles have 2,098 M7 tracks, the east ones 2,095.

Layer adjustments
^^^^^^^^^^^^^^^^^

The global router's adjustment is the share of each gcell edge's tracks that
it keeps back. We take the router to count the tracks that a grid shape
covers, while the detailed router needs the wide-metal spacing above, so
each adjustment is 1 - 0.9 t / g, with t the tracks that are usable and g
those that the router counts. M2 and M3 keep their present 0.25 for pin
access in the cell rows, since no crossing above depends on them.

===== ======= ======== ===== ================================
layer present proposed t / g what the router does not see
===== ======= ======== ===== ================================
M4    0.25    0.56     0.49  rail pads across the cell rows
M5    0.25    0.14     0.96  spacing to the core grid's straps
M6    0.10    0.13     0.97  spacing to the strap pairs
M7    0.10    0.11     0.99  spacing to the strap pairs
===== ======= ======== ===== ================================

With these values the global router sees about 2,100 tracks at each mouth
for 817 wires and about 870 over each tile for 210, so no crossing should
overflow. The incremental routes of the slew and fix stages should keep
only the part that the router does not see (M4 0.51, M5 0.04, M6 0.03
and M7 0.02), so that the reserve of the first route is free for the nets that
they route again. Neither setting has been run yet.

M6 straps over the tiles
^^^^^^^^^^^^^^^^^^^^^^^^

The M6 straps over a tile feed its M5 supply pins. Spacing them wider frees
about 13 tracks for each pair left out. We estimated the cost with a
resistor model of one tile's area: the M8 straps at a common potential, the
M7 straps with their via arrays, the M6 straps, a 2-cut V5 (5.9 ohm) at
each crossing of an M6 strap and a tile supply pin, and the tile's 27 VDD
pins, which draw the tile's 10.12 mW for IR evenly at 0.7 V. Sheet and cut
resistances are those of the sign-off command's IR analysis (M5 0.463, M6
0.38 and M7 0.401 ohm per square). Run 023's sign-off run read 4.2 to
5.4 mV (at most 0.77%) at the tiles, and the model's increase is added to
that.

========= =============== =============== ================ ===============
M6 pitch  M6 tracks over  model drop,     tile pins        with the tile's
(um)      a tile          M8 to the pins  (estimate)       own 0.24%
========= =============== =============== ================ ===============
5.4       963 to 977      0.18%           0.77%            1.01%
10.8      1,056           0.41%           1.01%            1.25%
16.2      1,095           0.58%           1.17%            1.41%
========= =============== =============== ================ ===============

We keep 5.4 um. M6 over a tile is a quarter used, so the tracks that a wider
pitch frees are not needed, while the drop at the tile pins would rise by
about a quarter of a percent of the supply. The top's worst drop (1.39% in
run 023, in the band) does not depend on it.

Longest wire before routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The placement stage buffers nets longer than a set length before routing.
Long top nets run on M4 to M7. In run 023's sign-off extraction at SS,
``net23341`` (370.5 um, mostly M5 and M7) has 18.8 ohm and 0.166 fF per um
with its vias. The platform's layer values give 12.2 ohm and 0.162 fF per
um for M6 and M7, and the placement estimate uses 32.3 ohm and 0.173 fF
per um for every wire. A driver's resistance R is the slope of its rising
transition table divided by ln 9 (LVT Liberty at SS), 1.34 kohm for BUFx4
and 0.90 kohm for BUFx6f.

For a wire of length L, with r and c per um, driven through R into a load
C_L, we take the far-end slew as::

    s = s0 + ln 9 (R (c L + C_L) + r L C_L) + 0.9 r c L^2

where s0 is the driver's slew at no load (9 ps for BUFx4, 5 ps for
BUFx6f). For ``net23341`` (a BUFx3 SLVT at 1.53 kohm into one buffer) this
gives 608 ps against the sign-off command's 628.4 ps. A repeated stage takes
t0 + 0.69 Rd (c L + C_in) + r L (0.38 c L + 0.69 C_in), with t0 and Rd from
the delay table (24.0 ps and 1.85 kohm for BUFx4, 15.2 ps and 1.24 kohm for
BUFx6f), so the best repeater spacing, where its delay per um is least, is
L = sqrt((t0 + 0.69 Rd C_in) / (0.38 r c)).

======= ============== ================= ============== ============
driver  wire           290 ps of slew at best spacing   delay per um
======= ============== ================= ============== ============
BUFx4   M4 and M5      234 um            145 um         0.56 ps
BUFx4   M6 and M7      279 um            182 um         0.48 ps
BUFx6f  M4 and M5      249 um            117 um         0.43 ps
BUFx6f  M6 and M7      304 um            148 um         0.37 ps
======= ============== ================= ============== ============

The length is set on placed Steiner trees, and the top's routed clock
leaves ran 1.38 times their half perimeter at the median (run 018). We set
150 um, which routes to about 210 um. That is under the 234 um at which a
BUFx4 on M4 and M5 reaches 290 ps, and costs about 4% of delay per um
against the best spacing. Nets
that the incremental routes take at 2.6 to 10.8 times their half perimeter
(run 022) are beyond any such length and are left to the layer adjustments.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A cell inside a tile sees the drop of the tile's own grid on top of the
drop that the top's grid leaves at the tile's pins. The 3% static limit is
therefore shared, with 1% for the tile, measured from its M5 pins, and 2%
for the top, measured from its M9 pins. The top takes the larger share
because its grid carries the current of the whole macro across the die,
eight tiles included, while a tile's grid carries only its own 14.5 mA
(10.12 mW at 0.7 V) a few micrometres from its pins.

The tile's grid (``flow/tile/pdn.tcl``) is as follows.

===== ===================== ===== ======= ===== ================================
layer shape                 width spacing pitch role
===== ===================== ===== ======= ===== ================================
M1    rails along the rows  0.018         0.54  cell supply
M2    rails along the rows  0.018         0.54  cell supply
M4    straps between rails  0.024 0.246   2.160 join the rails to M5
M5    strap pairs           0.120 0.072   5.376 supply pins, 27 for each net
===== ===================== ===== ======= ===== ================================

The top's grid (``flow/top/pdn.tcl``) is as follows.

===== ===================== ===== ======= ===== ================================
layer shape                 width spacing pitch role
===== ===================== ===== ======= ===== ================================
M1    rails along the rows  0.018         0.54  cell supply
M2    rails along the rows  0.018         0.54  cell supply
M5    strap pairs           0.120 0.072   5.4   cells, and SRAM pins on M4
M6    strap pairs           0.288 0.096   5.4   cells, SRAMs and tile pins
M7    strap pairs           0.544 0.544   21.6  join M6 to M8
M8    strap pairs           1.6   1.2     10.8  mesh
M9    strap pairs           1.6   1.2     10.8  supply pins, 39 for each net
===== ===================== ===== ======= ===== ================================

Sizes are in um, and a pitch is that of a VDD and VSS pair. The tile's
obstruction covers M1 to M5, so the top's rails and M5 straps stop at each
tile. Over a tile the M6 straps cross its M5 pins with a V5 via at every
crossing, and M7 to M9 continue above them.

The sign-off command loads the grid with each cell's power in the top's
workload at TT, 157.9 mW in all in run 023 with the tiles and SRAMs
counted as follows.

* Each tile instance counts with the power of the tile's own sign-off run,
  10.12 mW from run 021's tile workload, the same for all eight. The
  tile's timing views carry no power, so the top's workload gives the
  tiles none. The tile's current enters the top's grid through the
  tile's pins. Inside the outline of ``u_tile2`` the M5 to M6 vias carry
  14.8 mA in run 023, spread over 325 of the 365 crossings.
* Each SRAM counts with its Liberty power at the workload's activity plus
  the figure for IR, 2.5 mW per 256x128 and 2.0 mW per 64x256, which the
  command adds. In run 023 that is 5.33 to 5.38 mW per 256x128 and 4.85
  and 5.02 mW per 64x256, about twice the figure for IR, so the drop in
  the band is overstated. The SRAM views are abstracts, and these figures
  are estimates.

=================== ===== ==== ======= ====== ============================
level               run   rail drop    limit  worst at
=================== ===== ==== ======= ====== ============================
tile                021b  VDD  0.24%   1%     (75.2, 24.0)
tile                021b  VSS  0.23%   1%     (75.2, 23.8)
top                 023   VDD  1.39%   2%     (42.5, 199.5), in the band
top                 023   VSS  1.08%   2%     (78.7, 193.3), in the band
top, at tile pins   023   VDD  0.77%          ``u_tile2``
top, at tile pins   023   VSS  0.81%          ``u_tile3``
=================== ===== ==== ======= ====== ============================

Drops are in percent of 0.7 V, from the sign-off runs named (run 021b is
the sign-off run of tile run 021). The tile's worst lies at the root
buffer of its register clock tree. The top's worst VDD point is the clock buffer of
factor bank 0. At the tile pins the drop is 4.2 to 5.4 mV on VDD and 4.0
to 5.7 mV on VSS over the eight tiles.

A cell in a tile sees at most 0.77% + 0.24% = 1.01% on VDD and 0.81% +
0.23% = 1.04% on VSS. Adding the two levels' worst figures, wherever they
lie, gives 1.39% + 0.24% = 1.63% on VDD and 1.08% + 0.23% = 1.31% on VSS,
all within 3%. The top's figures come from the first floorplan, with the
band along the west edge. The present floorplan keeps the same grid
script, but no IR analysis has run on it yet.

Clocking
--------

``clk_core`` enters at the middle of the south edge, below the band, and
drives a trunk of placed buffers up the band's centre strip (x = 209.4 um):
one by the pin, one at the height of C12 (y = 90 um) and one at the height
of C34 (y = 250 um). Six branches leave it.

========= ========= ========================================================
branch    leaves at sinks
========= ========= ========================================================
C12 west  C12 node  feeder group 0, clock pins of tiles 0 and 2
C12 east  C12 node  feeder group 1, clock pins of tiles 1 and 3
C34 west  C34 node  feeder group 2, clock pins of tiles 4 and 6
C34 east  C34 node  feeder group 3, clock pins of tiles 5 and 7
port      C12 node  the stream registers and the dump unit's output gate
band      C12 node  every other register and clock gate of ``clk_core``,
                    the mouth registers among them, and the ten SRAM clock
                    pins
========= ========= ========================================================

* A channel branch starts at a buffer at its mouth, 3 um inside the band.
  That buffer drives the clock pins of the two tiles, which face each other
  across the channel 75 um away, and a branch buffer beside it for the
  feeder group.
* The port and band branches leave the C12 node, the node nearest the
  band's sinks, through one buffer of their own. From the C34 node they
  would share more of the trunk with the C34 feeders, but the band's large
  gated trees then arrived so late that every register had to wait for
  them (a register target of 745 ps at SS against 637 ps).
* Each branch has a root for its clock gates, one for its ungated
  registers in each 100 um square and, in the band, one for the SRAMs. The
  tree builder makes trees below these roots and below each clock gate
  only. A clock gate's clock pin is then 85 to 175 ps ahead of its
  registers at SS.
* ``clk_reg`` has a small tree of its own from its pin at the south end.

The tile's slow view places its registers 252.7 to 350.3 ps after its
clock pin at SS (rising edge). Every register of the top, each SRAM clock
pin and the tiles' port registers aim at one arrival T at SS, so the tile
clock pins aim at T - 350.3 ps. The feeder registers that capture the
tiles' results aim 20 ps earlier than T. That margin for their hold from
the tiles is kept in the tree, and the clock tree stage's repair adds no
hold buffer on these paths.

T is set by the farthest tiles, those of C34. From the pin to their clock
pins the trunk has 386 um of wire (250 um up the band, 61 um to the mouth
and 75 um across the channel) and four buffers:

========================== =========== =========== ===========
point                      SS          TT          FF
========================== =========== =========== ===========
root buffer, output        32 ps       23 ps       18 ps
C12 node, output           90 ps       69 ps       57 ps
C34 node, output           182 ps      147 ps      126 ps
C34 mouth buffers, output  224 ps      180 ps      154 ps
C34 tile clock pins        282-284 ps  238-240 ps  214-216 ps
========================== =========== =========== ===========

The trunk's insertion delay to the C34 tiles is therefore about 285 ps at
SS, which with the tile's 350.3 ps sets T at 637 ps. Everything else
arrives earlier of itself and is held back by buffers at the input of what
needs it: first at the C12 mouth buffers for the C12 tiles, which holds
back their feeder groups as well, then at each branch buffer by what its
least needing unit needs, then at each root, and last at each clock gate,
SRAM clock pin or register root alone. Paths between two of these units
therefore share as much of the added delay as they can.

The balance is made twice. The clock tree stage makes it on placement
estimates. The global router then takes some clock nets far around the
channel mouths, so the global-route stage times every unit again on its
routes and, by the same rule from the trunk down, adds delay buffers
ahead of the units that are early and removes the clock tree stage's own
ahead of those that are late, routing the changed nets again, for three
rounds at most. Its T is the median unit's arrival, or later where a unit
would still be late with every delay buffer on its way removed. On run
032's global routes T moved to 756 ps at SS, and every unit's mean lies
within 18.6 ps of it.

Sign-off derates cells and wires by 5% early and late, and credits back
the part of the clock path that launch and capture share. For two
registers that are both clocked at T and whose clock paths part at a point
reached at A, setup and hold each lose 0.05 (T - A) on either side, or
0.1 (T - A) in all. On the feeder paths at SS:

============================ ================== ========= =============
path                         paths part at      A         0.1 (T - A)
============================ ================== ========= =============
tile to feeder, C12 west     C12 mouth buffer   219 ps    41.8 ps
tile to feeder, C12 east     C12 mouth buffer   245 ps    39.3 ps
tile to feeder, C34          C34 mouth buffer   224 ps    41.3 ps
feeder to collector          C12 node           90 ps     54.7 ps
mouth to collector           band branch buffer 273 ps    36.4 ps
============================ ================== ========= =============

The tile's own 350.3 ps lies on the tile side of a tile-to-feeder path, so
that path cannot cost less than 35 ps. A feeder-to-mouth path costs what
the feeder-to-collector path costs, since the mouth registers are sinks of
the band's branch. At FF the same paths lose 23 to 33 ps of hold margin.

All figures of this section come from a scratch run of the clock tree
stage on the revision 2 placement, timed on placement estimates.

Because a clock gate's clock pin is ahead of its registers, no clock gate
takes its enable from a port or from a register across the die.

* The factor stream is registered once at the pins, every cycle and
  without an enable. The record unit's slot and field gates take their
  enables from these pin registers (the registered beat's valid bit and
  number). A slot may thus load a beat that is then dropped or abandons the
  open record. Nothing of such a beat is applied, and each record loads
  every slot that it reads before it is applied.
* The framing and ``fac_ready`` stay on the port, so ``fac_ready`` still
  falls in the cycle after a record's last beat. The record is applied from
  the second cycle after that beat, once the slots hold it, and
  ``record_busy`` covers the cycle between.
* Each feeder group registers the core reset once, and its clock gate and
  control registers take the registered copy. The group leaves reset one
  cycle after the band, while the stores are still being cleared.

Each feeder group's buses pass one register stage at its channel mouth,
inside the band. A single band register per result bit would lie at least
286 um from the farther of the four feeders, while a mouth register leaves
no segment longer than about 145 um. The mouth registers are held in
``u_mouth0`` to ``u_mouth3``, numbered as the feeder groups (group 0 serves
tiles 0 and 2 in the west half of C12, group 1 tiles 1 and 3 in the east
half, groups 2 and 3 the same in C34).

* The operand bus runs from the band's operand register to the four mouth
  registers and on to each group's feeder registers. A mouth takes only the
  beats of its own two tiles.
* Each group's result bus runs from its feeder registers to its mouth
  register and on to the band's result register. Each feeder and each mouth
  clears its result register in the cycle after a beat and throughout
  reset, so the four buses merge in the band with a plain OR, and the valid
  bits drive only the clock gates. Run 003 found the path from a feeder's
  valid bit through a masked merge 79.5 ps short at SS.
* Each mouth registers the core reset once, as the feeder groups do,
  because its result gate takes the reset into its enable.

The feeders do not chain their results. With the band between the tile
columns, the two groups of a channel stand on opposite sides of the band and
both are next to it, so a chain would take one group's bus across the band
and back. Each group therefore brings its own bus to its own mouth, and the
band merges four buses.

Each tile port has a budget of 600 ps outside the tile and 370 ps inside it,
of the 970 ps that remain after setup uncertainty. The outside part covers
the feeder flop's clock-to-output, the channel wire and its repeaters for
inputs, and the wire, the result merge and the feeder's setup for outputs.
Minimum port delays are zero, so each level fixes its own hold.

Parameters
----------

All are in ``rtl/gbp_pkg.sv`` and read by the model from there.

======================== ===== ==================================================
name                     value meaning
======================== ===== ==================================================
``CELLS_PER_ROW``        2     FMS cells in the tile's row
``FMS_STAGES``           4     FMS latency, operand select to usable result
``RCP_STAGES``           5     reciprocal latency, same definition
``TILE_LATENCY``         63    first operand beat to change beat, both included
``TILE_INTERVAL``        48    cycles between messages into one tile
``SLOT_CYCLES``          6     cycles per scheduler slot
``SCHED_WINDOW``         20    lookahead window of the scheduler, in edges
``INFLIGHT_SLOTS``       15    slots from issue to release of a message
``OPERAND_MOUTH_STAGES`` 1     registers at each channel mouth on the operand bus
``RESULT_MOUTH_STAGES``  1     registers at each channel mouth on the result bus
======================== ===== ==================================================

Model checking
--------------

Two Murphi models in ``formal/`` are run by ``make model``.

* ``scheduler_messages.m`` holds the scheduler, the in-flight tables and the
  result path, exchanging result and release messages slot by slot, over
  every graph of up to three factors on three poses, two sweeps and back-to-back
  commands. It checks that no source belief is read with a fold pending,
  that a factor is busy exactly while one of its messages is in flight, that
  folds land in issue order, and that a command always progresses. The
  window is 2 edges and the in-flight time 3 slots, the smallest sizes at
  which requests collide.
* ``belief_pipeline.m`` holds the read-modify-write cycle by cycle, with two
  beliefs, results at least 6 cycles apart and an adder of 4 stages. It
  checks that every update reaches the row.

Both leave out the arithmetic (a change adds one to a counter) and the store
ports, and neither models resets.

Neither model depends on the RTL's window, in-flight time or mouth stages.
The scheduler model counts in slots and needs only that a message's writes
land before its release. In the RTL they land in the 13th slot after the
issue, and the release comes after 15. The pipeline model counts from the
result's arrival at the band, and the mouth stages move the read, the beats
and the write together. ``make model`` finds no error in 9,614 and 13,985
states.

Verification of the resets
--------------------------

The top bench checks the resets at the ports against the interface
document (Clocks and resets). Every reset in these runs is held for exactly
its minimum low time.

* In every run, ``fac_ready`` and ``bel_valid`` must be low from the fourth
  core cycle of a core reset to the fourth after its release, and
  ``reg_ack`` from the fourth register cycle of a register-port reset to the
  fourth after its release. A belief beat with no dump requested fails the
  run at any time.
* The end of the clearing is seen at the port as the first cycle with
  ``fac_ready`` high. A register access that waited on a core reset must be
  acknowledged no more than four register cycles after it, which is the
  time that the acknowledge takes to cross. The interface document bounds
  the handshake only outside resets and the clearing (Latencies), so this
  allowance is the bench's own.

=================== ========================================== ============================================
run                 resets                                     checked at the ports
=================== ========================================== ============================================
``core_cuts``       core, in a factor record, a sweep, a dump  later records, sweeps and dumps against the
                                                               model; a cut dump ends without ``bel_last``
``core_reset_read`` core, in each core cycle of a read         the read gives its data or the reset value;
                                                               first request and beat after the release
``reg_reset_write`` register port, in each register cycle of   the write takes effect once or not at all;
                    a write and a start, and during a dump     the dump completes unchanged
``reset_min``       both together from a random start, and in  reset values, a cleared dump, and the read's
                    each core cycle of a read                  data or the reset value
``reset_ports``     core alone, then register port alone, from reset values and a cleared dump; records and
                    a random start; register port in a record, sweeps unchanged; a beat taken in the first
                    a sweep and each cycle of a read; core in  cycle after a register-port reset; the write
                    each core cycle of a write                 performed before the reset is cleared
``reg_port_fields`` register port, with a read and a write     each access with the fields of the first edge
                    raised 1, 2 and 12 register cycles after   that saw ``reg_req``, while the master changes
                    the release; then none, with requests      them after it; no access or command unasked
                    back to back from a master that answers
                    within the cycle
=================== ========================================== ============================================

Both resets together in each cycle of a write are not run.
