Tile sign-off run
=================

The first whole run of ``signoff run signoff/gbp_tile.toml -j 8`` on the
routed tile of run 004, at commit 2d20dd2 with the final stage of the next
commit. It took about 10 minutes.

An earlier run on the same routing failed routing, DRC and LVS::

  fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS
  fail rule/V1.M2.EN.2: 11750 of 'enclosure of V1 by M2 on one side : 5nm'
  fail rules/Corner_Spacing/M3: 5374 in routing/violations.txt

Our final stage had written the database and the DEF after extraction,
which drops the detailed router's patches. With both written first, the
same routing passes all three.

========== ======= ===========================================================
check      verdict figures and tool lines
========== ======= ===========================================================
design     pass
bench      pass    latency 63, spread 0, interval 48
coverage   pass    lines 99.7%, branches 99.7%
mutants    pass    27 of 30, control 15 of 20 (the draw of this commit)
gatesim    pass    synthesised and final netlists, four starts each
size       pass    35,982 logic cells against 56,000 planned
equiv      pass    compared with scan_en = 0
rtl        pass
structure  pass
crossings  pass    no crossing in the tile
placement  pass    58.1% utilisation at global route
grid       pass
routing    pass    the router's checker and the wire trace
drc        pass    36 of 120 windows; 14,192 markers in 11 rules that stock blocks break too
lvs        pass    metal and vias traced to the cells' pins (no device deck for ASAP7)
power      pass    10.06 mW in the tile bench's run
ir         pass    0.24% (1.68 mV) static drop against 1%, fed over the 27 M5 pins of each net
corners    pass
parasitics pass
clocks     pass    skew 74.6 ps, port skew 40.0 ps, clock slew 31.7 ps
sdc        pass
slack      open    setup -51.8 ps at SS, hold -31.2 ps at FF
electrical open    328 pins over the 320 ps slew limit at SS, worst 535 ps
record     open    no runs/signoff.csv yet
========== ======= ===========================================================

Slack, from ``build/signoff/gbp_tile/timing``::

  fail setup/func/SS: -0.051808 ns, rst_n to res_valid$_DFF_P_/D; 90 of 9736 endpoints miss, by 2.138 ns in all
  fail hold/func/FF: -0.031179 ns, g_cell[1].u_fms.fms_s3_normalized[6]$_SDFF_PN0_/QN to beat_value[106]$_DFF_P_/SI; 594 of 9736 endpoints miss

Our own checks on the same database: stage balance passes with every stage
at 790 to 915 ps (fms_s4 the shortest), the scan shift simulation passes on
all 16 chains, and SLVT is 8.3% of 46,265 cells.

The misses need a repair round on the extracted database as a stage of its
own: hold buffers on the scan links, resizing and buffering for the slew
limit, and setup repair on the FMS feedback paths and the reset fan-out.
That stage was not written in this run.
