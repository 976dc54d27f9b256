Runs
====

One row a run. Slack is in ps at the slow corner for setup and the fast
corner for hold, with ideal clocks before the tree.

===== ====== =================== ====== ===== ====== ======== ===== ========= =====================
run   level  stage reached       WNS    TNS   hold   overflow DRC   area um2  record
===== ====== =================== ====== ===== ====== ======== ===== ========= =====================
001   tile   synthesis           n/a    n/a   n/a    n/a      n/a   n/a       001_trial_synthesis
002   tile   detailed placement  +25.2  0     +9.9   n/a      n/a   5,396     002_tile_placement
003   top    detailed placement  -79.5  -79.5 +9.8   n/a      n/a   n/a       003_top_placement
===== ====== =================== ====== ===== ====== ======== ===== ========= =====================
