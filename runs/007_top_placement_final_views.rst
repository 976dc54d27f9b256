Top placement with the routed tile's views
==========================================

Run 005 again, at commit b2e9b95 in ``build/``, with the views that the
routed tile of run 004 wrote (abstract and one Liberty file per corner,
each from a session of its own corner, from constraints without driving
cells).

The first placement ended at -54.4 ps at SS, although repair had reached
+20.0 ps before legalisation::

  final |  8 | 692 | 12 | 6 | 16 | +0.0% | 20.038 | ... | u_result_collector.g_lane\[1\].u_fms.fms_s3_normalized\[33\]$_SDFF_PN0_/D
  Startpoint: u_result_collector.stage_valid[4]$_SDFF_PN0_
  Endpoint: u_result_collector.g_lane[2].u_fms.fms_s1_shifted[47]$_DFF_P_
    -54.4   slack (VIOLATED)

Legalisation with displacements of up to 80 um in the crowded band moved
repaired cells of the collector's adders away from their loads. A second
setup and hold repair on the legal placement, followed by an ordinary
legalisation of the few changed cells, closed it.

=============================== ====================== ======================
figure                          one repair             repair after legalising
=============================== ====================== ======================
setup worst slack, SS           -54.4 ps               +22.8 ps
setup total negative slack, SS  -4,592.5 ps            0
hold worst slack, SS / FF       +34.9 / -0.3 ps        +34.9 / +8.8 ps
cells without taps              not recorded           53,034
utilisation, macros included    not recorded           76.9 %
feeder cells in their channel   not counted            513 to 570 of 808
=============================== ====================== ======================

With these views the factor stream's input path of run 005 repairs to
within the margin. The clock is still ideal; the top's tree, routing and
sign-off run remain.
