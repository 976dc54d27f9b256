Reference model
===============

The Python model in ``model/`` computes every value that the RTL produces,
bit for bit, from the rules of the specification and the interface
document. It uses Python 3.11 with the standard library and numpy only.
Values are held as 32-bit integer encodings throughout, and every rounding
is done on exact integers, so the host's floating point never enters a
result.

Modules
-------

================== ===========================================================
module             contents
================== ===========================================================
``gbp_fp``         ``fms(a, b, c)``, ``rcp(x)``, the derived ``add``, ``sub``
                   and ``mul``, and conversions ``to_bits`` and ``to_float``
``gbp_model``      the operation list of one message, ``message()``, ``fold()``
``gbp_top_model``  package parser, record framing, stores, slot timing,
                   scheduler, sweeps, registers and dump
``workload``       planar pose-graph factors and the workload graph
``make_vectors``   writes every file in ``tests/cases/``
``test_model``     unit tests
================== ===========================================================

The tests run with ``python3 model/test_model.py`` (or ``python3 -m pytest
model`` where pytest is installed) and end with a line ``N passed, N
failed``. ``python3 model/make_vectors.py`` regenerates the vectors from
fixed seeds in a few seconds, and a unit test checks that the committed
files match a fresh run. ``python3 model/workload.py`` prints the workload's
degree statistics and sweep times.

Arithmetic
----------

``fms`` forms ``c - a*b`` as one signed integer at the smaller of the two
exponents and rounds it once. Rounding keeps 24 bits with an unbounded
exponent, and only then is the result flushed below 2^-126 or saturated to
infinity, so a value that rounds up to 2^-126 stays normal. ``rcp`` divides
with 26 or more quotient bits and a sticky bit for the remainder. The
special cases (NaN, infinities, signed zeros, subnormal inputs) are handled
before the arithmetic, in the order that the specification lists them.

Message
-------

``gbp_model.OPERATIONS`` lists the 82 FMS operations and 3 reciprocals of a
message, in the specification's group order. Each entry holds a result name,
the kind (``fms`` or ``rcp``), the operands ``a``, ``b``, ``c`` and the
group. ``message()`` evaluates exactly this list, so the list used for the
tile schedule and the model's own results cannot differ.

Every value has one name, written once:

================ ============================================================
name             value
================ ============================================================
``B<i>``         source belief, Gaussian index ``i``
``MS<i>``        stored message from the factor to the source
``MD<i>``        stored message from the factor to the destination
``E<i>.0``       ``J_eta[i]`` as selected from the factor by the direction
``J<i><j>.0``    ``J[i][j]``, ``i <= j``, as selected by the direction
``E<i>.<v>``     ``J_eta[i]`` after its ``v``-th write
``J<i><j>.<v>``  ``J[i][j]`` after its ``v``-th write
``T<i>``         incoming message
``R<k>``         reciprocal of pivot ``k``
``L<k><m>``      multiplier of row ``m`` in pivot step ``k``
``D<i>``         change
================ ============================================================

A leading ``-`` on an operand inverts its sign bit (``-R0`` in the
multipliers). The constants are ``ONE``, ``MINUS_ONE`` and ``MINUS_ZERO``.
``NEW_MESSAGE_NAMES`` gives the nine names that form the new message. The
group names are ``incoming``, ``source``, ``reciprocal<k>``,
``multiplier<k>``, ``matrix<k>``, ``vector<k>`` and ``change``.

Top model
---------

``TopModel`` applies stream beats, register writes and commands in the
order in which they take effect. Beats go through the framing rules of the
factor stream. A start or dump written while a record is open waits for
that record, and a beat that abandons the record while a command waits is
dropped. The stores start as after a core reset.

A start forms the edge sequence, runs ``schedule()`` slot by slot with
``SCHED_WINDOW``, ``INFLIGHT_SLOTS`` and ``SLOT_CYCLES`` read from
``rtl/gbp_pkg.sv``, and then executes the messages serially in issue order.
``last_issues`` keeps the issue trace (slot, sequence position, sweep,
message row) and ``last_idle`` the idle slots. ``SWEEP_CYCLES`` is the
largest interval between first issues of consecutive sweeps, in slots times
``SLOT_CYCLES``.

``slot_timing()`` places one message's store accesses in cycles from its
issue slot, from ``TILE_LATENCY``, ``FMS_STAGES`` and the two channel-mouth
stages, with the collector's extra result register and late belief write
where the specification's rules call for them. It also gives the in-flight
time and the fewest slots that cover it, and the fewest ``INFLIGHT_SLOTS``
whose issue history still holds a message when the collector looks it up.
``store_conflicts()`` lists the accesses of one store that share a phase when
a message is issued in every slot. The unit tests hold the present timing
(tile beat 0 in cycle 10, message write in 74, belief write in 81, 13 slots
in flight, 14 for the issue history), check every tile latency from 48 to 96
cycles for store conflicts, check that ``INFLIGHT_SLOTS`` covers the tile
latencies up to 73 cycles and no longer one, and show the conflict check
failing at a latency of 62 without the extra register.

Workload
--------

The workload is a 64-pose planar path with 63 odometry factors and 65 loop
closures drawn with seed 2024, eleven of which are forced onto one pose.
Factor indices are a seeded permutation. Each factor is the linearised
relative-pose factor ``J^T Omega J`` with its information vector, taken at a
noisy estimate of the poses. Pose 0 has a firm prior and every other pose a
weak one. The 20-factor case uses the same generator with eighteen forced
loop closures.

The sweep times below are printed by ``python3 model/workload.py`` with the
package as it stands (``SCHED_WINDOW`` 20, ``INFLIGHT_SLOTS`` 15). The same
script reports the message's pending time as 75 cycles, or at least 13
slots. ``model/test_model.py`` checks the workload's 1,536 cycles.

================= ======= ====== ========= ================ ===========
graph             max     mean   sweeps    ``SWEEP_CYCLES`` issue slots
                  degree  degree
================= ======= ====== ========= ================ ===========
workload          13      4.0    4         1,536            1,028
20-factor pose    20      4.0    4         1,536            1,030
================= ======= ====== ========= ================ ===========

No slot is idle until the last sweep drains. The idle slots at the end (4
and 6) fall after the last first issue, so they are outside the counter,
and a bench that divides the run's cycles by its sweeps sees them.

The script also finds the smallest window that reaches 1,536 cycles on each
graph for a few in-flight times. At the 13 slots of the pending time it is 7
edges for the workload and 6 for the 20-factor graph, at 14 and 15 slots it
is 7 and 8, and at 16 slots it is 8 and 10.

One graph says little about the window, because the sweep time depends on
where the edges out of a high-degree pose fall in the edge order. With
``--draws N`` the script also schedules seeds 0 to N - 1 of both recipes (11
and 18 loop closures forced onto one pose), 4 sweeps each, at the package's
sizes, and reports the largest ``SWEEP_CYCLES`` and the draws over 1,536
cycles. ``python3 model/workload.py --draws 5000`` gives:

=================== ======= ====================== =================
recipe              draws   worst ``SWEEP_CYCLES`` over 1,536 cycles
=================== ======= ====================== =================
11 forced closures  5,000   1,536                  0
18 forced closures  5,000   1,536                  0
=================== ======= ====================== =================

Tile vectors
------------

The tile files hold one word per line in hexadecimal, fixed width, for
``$readmemh``. Lines starting with ``//`` are comments, and the first line
of every file names its generator. Message ``k`` uses line ``k`` of
``tile_dir.hex``, lines ``5k`` to ``5k+4`` of ``tile_op.hex`` and lines
``2k`` and ``2k+1`` of ``tile_res.hex``, counting words only.

================== ====== ====================================================
file               width  contents
================== ====== ====================================================
``tile_count.hex`` 32     number of messages
``tile_dir.hex``   1      direction bit, each preceded by a comment naming the
                          case
``tile_op.hex``    512    operand beats 0 to 4 as the tile receives them
``tile_res.hex``   288    new message, then change
================== ====== ====================================================

The set holds 96 random messages (alternating directions) with planar
factors and positive-definite incoming messages, 28 directed messages (each
case in both directions) and 32 messages taken from the workload after one
sweep. The directed cases are: the product-sign worked case, alone and
reached through the incoming message, zero pivots in step 0 (all NaN) and
step 2 (infinities only), a pivot cancelled to zero, negative pivots, signed
zeros, NaN inputs with payloads, subnormal inputs, overflow and flush, an
infinite coupling and a reciprocal flushed to zero. Factor row 1 carries a
header with the factor's poses and valid bit, which the tile ignores.

Top vectors
-----------

Each top scenario is an event file and a dump file. An event file holds
260-bit words, with an operation code in [259:256] and its argument in
[255:0]:

==== ========= =================================================================
code operation argument and action
==== ========= =================================================================
0    END       none, the scenario ends
1    BEAT      ``fac_data``. Send one factor-stream beat.
2    WRITE     address in [39:32], data in [31:0]. Register write.
3    READ      address in [39:32], expected data in [31:0]. Register read and
               compare.
4    WAIT      none. Read ``STATUS`` until bits [3:1] are all zero.
5    RESET     none. Assert ``rst_core_n`` for its minimum time, release it and
               wait for ``STATUS.INIT_DONE``.
==== ========= =================================================================

The bench performs the events one after another, each complete before the
next begins. A register write is complete when ``reg_ack`` rises, which is
after the core has accepted the command, and a BEAT is complete when the
beat is accepted. The order of records and commands is therefore fixed by
the file, even where beats follow a ``CTRL`` write without a WAIT (they are
held off by ``fac_ready``). The dump file holds
the expected ``bel_data`` beats (256 bits) of every dump in the scenario, in
order, with a comment line before each dump. Comment lines in the event file
describe the steps.

========================= ============================================================
scenario                  contents
========================= ============================================================
``top_workload``          workload load (512 factor beats, 128 prior beats), 4 sweeps,
                          ``SWEEP_CYCLES`` read as 1,536, one dump
``top_hub20``             the same with the 20-factor pose
``top_prior``             priors accumulated on one pose, a start with no valid factor
``top_nan_clear``         a zero-pivot sweep that leaves a NaN belief, pose records
                          that clear it, a factor record replacing the bad factor,
                          two more sweeps
``top_chain``             back-to-back chain and prior records sharing poses, sweeps,
                          a factor replaced after the sweeps, a removal, a pose record
``top_framing``           a cut record followed by a full one, stray and reserved
                          beats, wrong beat numbers, equal poses, a core reset in
                          mid-record, a start with ``SWEEPS`` = 0
``top_phases``            a start written while a record is open, records sent during
                          a dump, start and dump in one write
========================= ============================================================

``top_workload_issue.hex`` and ``top_hub20_issue.hex`` hold the scheduler's
issue trace, one 32-bit word per issued message: slot in [31:16], sweep in
[15:8] and message row in [7:0]. Slot 0 is the first slot of the start
command.
