Top trials at global route
==========================

Three scratch builds of the top to the global-route stage, each from the
scan stage on, on run 012's synthesis and the tile views of run 008,
four threads each, to judge changes before any detailed route. None is
committed; the top's settings stay those of run 012.

=============================== ========= =========== =========== ===========
figure                          run 012   A           B           C
=============================== ========= =========== =========== ===========
hold buffers, placement         3,392     3,140       0           0
hold buffers, clock tree        4,894     7,485       8,488       4,372
setup worst slack, SS, cts      -95.4 ps  -143.3 ps   -143.3 ps   -146.7 ps
cells at global route           64,518    71,091      69,039      58,271
setup worst slack, SS, grt      -271.5 ps -321.3 ps   -348.6 ps   -292.6 ps
setup total slack, SS, grt      -108.8 ns -110.0 ns   -132.2 ns   -102.6 ns
hold worst slack, FF, grt       -213.0 ps -307.0 ps   -164.6 ps   -246.5 ps
overflow, tracks on edges       1,150 on  2,034 on    2,071 on    1,150 on
                                1,032     1,768       1,800       1,031
=============================== ========= =========== =========== ===========

* A: placement estimates calibrated on run 012's routed top, as for the
  tile in run 013 (signal nets: R x0.887, C x1.295; clock nets: R x0.879,
  C x1.225 of the platform's values), and the clock tree estimated with
  the calibrated clock values instead of M5's.
* B: A, without hold repair at placement (the clocks are ideal there,
  and the tiles' views carry 356 ps of insertion delay, so that repair
  answers to a clock that the tree then changes), and the clock on M6 and
  M7.
* C: the platform's values and M5 for the clock as in run 012, no hold
  repair at placement, and scan chains ordered by clock gate within each
  chain's stripe, which cut the shift paths that cross from one clock
  gate's subtree to another's from 2,028 to 176 (of 9,124). A fourth
  build, C with the clock on M6 and M7, was stopped at placement to free
  cores for the tile.

.. image:: images/014_top_trial_c_grt.png

Trial C at global route, drawn by ``flow/common/picture.py`` from its
``grt/grt.odb``.

On each build's global routes (a fresh global route and the global-route
estimate, slow corner) the clock gates' registers spread from 115.8 ps
before to 151.3 ps after the registers' mean in A and from 120.2 ps
before to 167.1 ps after it in B: the scheduler's two gates about 135 to
147 ps late, the collector's about 110 ps early, feeder 1 up to 167 ps
late. Run 012's routed top had spread from 70.5 ps before to 112.8 ps
after. C's spread was not measured.

Reading: calibration made the tree's estimate longer everywhere, the
delay chains then put more buffers in, and the hold repair on those
estimates added thousands of buffers, with more overflow; without the
placement-stage hold repair hold improved, and in C, with 6,247 fewer
cells, the global route came out within 21 ps of run 012 in setup and
33 ps worse in hold, at the same overflow. No trial closed the gap that
the clock gates' spread opens, and none is adopted on these figures.
