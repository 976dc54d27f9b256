Trial synthesis and row size
============================

We synthesised the complete tile with ``CELLS_PER_ROW = 2`` to fix the row
size before any layout. Yosys read the RTL with ``read_slang``, flattened it
and mapped it to the ASAP7 LVT and RVT cells at the slow corner, with the
flow's ABC script at 1,000 ps.

================================ ======= =======
module                           cells   flops
================================ ======= =======
``gbp_tile`` (flat total)        35,024  4,773
``gbp_recip``                    10,802  892
``gbp_fms`` (each of two)        6,739   486
schedule table and working words 8,453   1,856
operand selection (both cells)   1,032   241
port registers                   1,648   800
================================ ======= =======

The plan expected about 28,000 cells a tile. A third FMS cell would add
about 6,700 cells and move the tile further from that figure, so the row
stays at two cells, with an interval of 48 cycles. The reciprocal is larger
than planned because its five-stage recurrence registers the digit
selection biases along the pipeline (575 of its 892 flops), which is what
lets three radix-4 digits fit in one stage.

Timing of the cells alone, without placement (OpenSTA, SS, ideal clock,
operands arriving 250 ps into the cycle), worst arrival by stage in ps:

===== ===== ===== ===== ===== =====
unit  s1    s2    s3    s4    s5
===== ===== ===== ===== ===== =====
FMS   835   684   673   678
RCP   907   1066  1067  1073  1031
===== ===== ===== ===== ===== =====

The reciprocal's middle stages are over the period before sizing. OpenROAD's
repair with SLVT cells allowed brought them to 858 to 890 ps with 17% of the
reciprocal's cells in SLVT. The FMS stages 2 to 4 sit just under the 700 ps
floor of the stage-balance rule before wires are added. Both are judged
again on the placed tile.
