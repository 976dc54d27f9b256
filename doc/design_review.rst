Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan and the
requirements added the cases R2-1 to R2-4, and the review of the revised
floorplan, with the store band between the tile columns, added R3-1 to
R3-4. Every fix below is in the
specification or the interface document, and each case has the test or run
that covers it. A case marked open has no passing test yet, and stands in
``signoff/pending`` or ``tb/pending`` until it has.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - A product made as ``c - a*b`` with ``c = +0`` is negated. With
       precision [[2, -1], [-1, 2]] and information [1, 0], eliminating
       variable 0 gives 2.5 and -0.5 instead of 1.5 and +0.5.
     - A product inverts the sign of ``b`` and uses ``c = -0``. The
       specification states every signed-zero result.
     - Model unit tests of the product and the 2x2 case, the tile bench
       run ``test=directed``, and the top bench run ``test=tiles``, which
       sends the same cases through each of the eight tiles.
   * - DR-2
     - A prior record taken during a dump reaches the dumped belief or not
       depending on backpressure. A sweep started during a record's fold
       reads a stale source belief.
     - Records, sweeps and dumps never overlap. A command waits for an open
       record, and no record starts while a command waits or runs.
     - Top bench run ``test=scenarios`` (the ``phases`` case): records
       offered during dumps under backpressure, and commands written while a
       record is open.
   * - DR-3
     - A core reset 1 ns after a read is acknowledged clears the data while
       the acknowledge is still in the synchroniser, so the port returns 0.
     - The handshake state on both sides belongs to the register port's
       reset. A core reset only holds off new accesses.
     - Top bench run ``test=core_reset_read``: ``rst_core_n`` asserted in
       each of 28 core cycles of a read handshake. Run ``test=reset_ports``
       asserts it in each of 28 core cycles of a write.
   * - DR-4
     - ``rst_reg_n`` clears the request flop after the core has started a
       sweep, and a master still holding ``reg_req`` starts it again.
     - The master lowers ``reg_req`` in reset, the handshake resets with the
       port, and a start while busy is ignored.
     - Top bench run ``test=reg_reset_write``: ``rst_reg_n`` asserted in each
       register cycle of a write handshake, then an access in the first cycle
       after release. Run ``test=reset_ports`` asserts it in each register
       cycle of a read, during a factor record and during a sweep, with a
       factor beat and a register request in the first cycle after release.
   * - DR-5
     - After a core reset in mid-record the next beats are counted from the
       wrong place, and a cut dump followed by a full one reaches the sink as
       one long dump.
     - Every factor beat carries its beat number, and the record unit drops
       beats until a beat 0. Every belief beat carries its pose and beat.
     - Top bench run ``test=core_cuts``: core reset after 1, 2 and 3 beats of a
       record and in mid-dump, then full ones.
   * - DR-6
     - A pose on 17 factors, locked for about 90 cycles per inbound message,
       cannot meet 1,536 cycles per sweep under any scheduler.
     - A message waits only if its source is an in-flight destination or its
       factor has a message in flight. Folds into one belief are applied in
       issue order, with forwarding in the adder. The in-flight time is 15
       slots against the pipeline's 13, and the window holds 20 edges.
     - The model's sweep time (1,536 cycles on the workload, on a 20-factor
       pose and on 5,000 seeded draws of each workload recipe,
       ``model/workload.py --draws``), the Murphi models, and ``FIGURE
       sweep_cycles 1536`` in the top bench runs ``test=workload`` and
       ``test=hub20``.
   * - DR-7
     - A core reset in mid-sweep stops every enable of the in-flight table's
       clock gate, so the table keeps stale entries and the next sweep
       deadlocks.
     - The clock-gate wrapper opens while its registers are in reset.
     - ``make check-reset`` (Icarus, every gate closed at the start), and the
       top bench run ``test=core_cuts``, which resets mid-sweep and then runs
       full sweeps.
   * - DR-8
     - With a register-file cycle on each of the 12 dependent hops, the best
       48-slot table at F = 5 and R = 10 needs at least 97 cycles.
     - Every result is bypassed to every operand input. F is at most 4.
     - The schedule generator's latency report (63 cycles) and ``FIGURE
       latency_cycles 63`` in the tile bench.
   * - R2-1
     - Pose row ``p`` holds prior 2 and message 5. A pose record sets it to
       1, then a factor record folds the old 5 out and leaves -4. A NaN in
       that message also survives the pose record.
     - A pose record first sets to +0 the stored message to ``p`` of every
       valid factor on ``p``, then sets the belief.
     - Top bench run ``test=scenarios`` (the ``nan_clear`` case): pose
       records on poses with attached factors, then a factor record that
       replaces one of them, checked against the model's dump.
   * - R2-2
     - Beat 0 of a factor record is taken, then a start is accepted. With
       ``fac_ready`` low from the command's acceptance, beats 1 to 3 never
       enter, the record never ends, and the start never begins.
     - The remaining beats of an open record are still accepted. A waiting
       command blocks only the next record's beat 0.
     - Top bench run ``test=scenarios`` (the ``phases`` case): a start written
       while a factor record is open.
   * - R2-3
     - The top's IR analysis loads only the SRAMs (24 mW) and the top's
       cells, while the tiles hold most of the cells and draw their current
       through the top's mesh.
     - The top's drop is computed with every tile's own power from its
       workload run at the tile's supply pins, and the mesh is sized for it.
     - The top's IR run. Not built yet.
   * - R2-4
     - A write waits while the core initialises. ``rst_reg_n`` is asserted,
       the master lowers ``reg_req`` and changes address and data, and the
       core still sees the request for a few cycles and writes the changed
       values.
     - The request's fields are captured in the register clock domain with
       the request and held, through the reset too, until the core side's
       handshake state is clear.
     - Top bench run ``test=reg_reset_write``: the master changes its fields
       during the register-port reset, and the write takes effect once with
       its original fields or not at all.
   * - R3-1
     - With the band between the tile columns, one collector register per
       result bit still merges all four feeder groups. The west tile's bit 0
       lies at x 3.2 um and the east tile's bit 287 at x 415.6 um, so every
       point in the band is at least 286.5 um (Manhattan) from the farther of
       them. The tile clock pins are clocked about 350 ps ahead of the feeder
       flops, so OCV costs at least 35 ps on these paths.
     - One register stage at each channel mouth inside the band
       (``u_mouth0`` to ``u_mouth3``) on the operand and the result bus, so
       that no segment is longer than about 145 um. The feeders no longer
       chain their result buses. Beat 0 moves to cycle 10 of the issue slot
       and the message and belief writes to cycles 74 and 81. A message is
       pending 75 cycles (13 slots), inside ``INFLIGHT_SLOTS`` of 15.
     - The model's sweep time with the mouth stages (1,536 cycles on the
       workload and on the 20-factor graph, ``model/workload.py`` and
       ``model/test_model.py``), and ``FIGURE sweep_cycles`` 1536 in the top
       bench's ``test=workload`` run. The routed top's worst setup path and
       the lengths of its longest bus nets: open, the top is not yet routed
       on the revised floorplan.
   * - R3-2
     - Eight 256x128 SRAMs need two tiers, since one tier of eight is
       133.8 um wide against 128.06 um of band. The band is 150.66 um tall
       between the mouths and 73.44 and 78.57 um beyond them, all under a
       two-high column's 169.08 um, so a tier stands at a mouth's height. A
       tier at the band edge closes a mouth, since only M6 crosses an SRAM
       east to west, and one group's 800 bus wires would need 65 um of it
       against a 9.99 um mouth.
     - Logic strips of at least 12 um along both band edges and between the
       column pairs (18.25, 18.20 and 18.25 um), with back-to-back R0 and MY
       columns, so that every mouth opens onto logic and every SRAM's pins
       face a strip. The factor tier stands across C12 and the message tier
       across C34.
     - The floorplan check (``scripts/check_floorplan.py``: mouth and pin-edge
       lines), and the trial global route by region in run 024.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - DR-9
     - The latency formula left out the change's F.
     - The budget is 13 + 9F + 3R cycles.
     - The figures of DR-8.
   * - DR-10
     - Consecutive chain records both fold belief ``i+1``, and the second
       read comes before the first write.
     - One record at a time, with ``fac_ready`` low until its last store
       write.
     - Top bench run ``test=scenarios`` (the ``chain`` case).
   * - DR-11
     - Slots lost between sweeps belong to no sweep, so an issue counter can
       read 1,536 while the run is slower.
     - Count from first issue to first issue, and check the run's total over
       its sweeps.
     - Top bench run ``test=workload``: the counter against the run's total
       cycles over its sweeps.
   * - DR-12
     - A zero pivot leaves a NaN belief that neither a factor nor a prior
       record can clear.
     - A pose record sets a belief.
     - Top bench run ``test=scenarios`` (the ``nan_clear`` case).
   * - DR-13
     - An asynchronously asserted reset reaching synchronous-reset flops can
       make ``fac_ready`` or ``bel_valid`` metastable.
     - Both edges of each reset pass its synchroniser, and the minimum length
       includes it.
     - Top bench runs ``test=reset_min`` (both resets together at their
       minimum length from a random start state) and ``test=reset_ports``
       (the core reset alone from a random start state, then the
       register-port reset alone while the stores clear).
   * - DR-14
     - A held start and a waiting record are released in the same cycle.
     - The interface document states that the record goes first.
     - Top bench run ``test=race``: beat 0 offered at 15 offsets against a
       start write.
   * - DR-15
     - An outline sized at 58% from synthesis ends at 63 to 72% after scan,
       the tree and repair.
     - 58% is measured on the routed tile, and the outline is sized from the
       post-scan area with growth allowed.
     - The floorplan check on the routed tile. Not routed yet.
   * - R3-3
     - Read literally, T0 and T1 stand 128.06 um apart across the band, where
       the requirements allow channels between tiles of at most 10 um.
     - None to the plan. The band is the top's store and logic region, not a
       channel, and every gap between two adjacent tiles is at most 10 um.
       The specification states this reading.
     - The floorplan check, which measures all ten pairs of adjacent tiles
       (C12 and C34 9.99 um, C23 3.78 um).
   * - R3-4
     - 418.8 - 2 x 144.29 - 2 x 1.08 = 128.06 um, not 130 um, and a 130 um
       band gives a 1.256:1 die.
     - The band is 128.06 um wide (125.90 um for cells inside the halos),
       derived in the specification.
     - The floorplan check's outline ratio (1.2500:1) and die area
       (140,335 um2 against 140,400).
