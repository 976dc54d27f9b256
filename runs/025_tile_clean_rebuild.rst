Tile: clean rebuild on the current flow
=======================================

Run 025 builds the tile by make from a clean checkout, from RTL to GDS and
views (``make tile-gds tile-views THREADS=8``, commit e4efee3, tile RTL
unchanged since ed5b07a), on the flow of commit c9fe63b: the routed stages
read the extraction at every corner and the constraints after it, and the
repair stages route their changed nets with their own layer adjustments.
Run 021's build was stale by make's stamps after that change. The
build started in an empty build folder. The sign-off command then ran on
the result at commit 872744a, whose tile vectors 126 to 155 come from the
new scheduler's workload (``signoff run -j 8 signoff/gbp_tile.toml``)::

  SIGNOFF PASS gbp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Stages
------

The eco stage repaired the routed tile to setup +10.3 ps at SS and hold
+10.0 ps at FF on its own estimate. After its new route the extraction
read -86.5 ps at SS and 70 pins over the slew limit. The three slew rounds
split 53, 11 and 2 nets and left no pin over the limit, with setup at
-156.0 ps. The worst path then ran through a slew buffer that the first
round had put on a placement buffer's net, with a 111 ps delay cell from
hold repair ahead of it::

  place6484/Y (BUFx5_ASAP7_75t_L)      41.5   605.4
  slew_buffer_6/Y (BUFx4_ASAP7_75t_R)  106.2  711.5
  _36629_/Y (AO221x2_ASAP7_75t_SL)     169.3  880.9
  ...  g_cell[1].u_fms.fms_s1_product_rows[11]$_DFF_P_/D   -156.0 ps

The swap stage took 1,897 cells to faster thresholds (2 slower for hold, 7
flops kept for hold) and ended at +30.0 ps at SS with no wire changed.

Results
-------

=============================== ========== ==========
figure (sign-off)               run 021    run 025
=============================== ========== ==========
setup at SS, ps                 +16.4      +30.1
hold at FF, ps                  +8.6       +6.1
hold at SS, ps                  n/a        +9.9
pins over the slew limit        0          0
port skew at SS, ps             45.4       44.4
clock slew at TT, ps            34.2       34.9
IR drop                         0.24%      0.24%
cells                           47,243     47,188
SLVT share (``make check-vt``)  8.54%      8.76%
utilisation                     58.8%      59.0%
power, tile bench, mW           10.12      10.12
DRC, LVS                        pass       pass
mutants, all and control        n/a        28/30,
                                           15/20
=============================== ========== ==========

The project's own checks on the same build: ``check-scan`` (shift through
all chains), ``check-stage-balance`` (9 stages, 792.4 to 858.0 ps),
``check-abstract``, ``check-pin-list`` and ``check-vt`` pass.
``check-liberty`` fails as before (``liberty_views`` in
``signoff/pending``): each output's earliest arrival reads later in the
view than in the netlist by up to 23.6 ps at SS (610 of 612 arcs over the
5 ps bound), 17.1 ps at TT and 12.8 ps at FF, and the latest arrival up
to 20.5 ps early at SS (182 arcs); setup, hold and insertion arcs agree
at every corner.

.. image:: images/025_tile_final.png
   :width: 600

Run 015 had caught 27 of 30 and 15 of 20. Mutant survivors of run 025
(not analysed): in all, lane 1's
leading-zero ``found[391]`` stuck at 0 and a carry term of the fourth
reciprocal step's digit select stuck at 0; in control, ``rcp_s3_valid``
and ``rcp_s4_valid`` stuck at 1 and a term of ``g_cell[0]``'s operand
issue stuck at 1.
