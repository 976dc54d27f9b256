# Pembroke-GBP

Pembroke-GBP is a Gaussian belief propagation solver for robot localization,
hardened as one ASAP7 macro at 1.0 GHz. It holds a sliding window of 64
planar poses and up to 128 pose-to-pose factors, and sweeps information-form
messages over the factor graph in IEEE binary32. Eight copies of one message
tile (`gbp_tile`) eliminate the source pose of each message on a short
systolic row, and the top (`gbp_top`) keeps factors, messages and beliefs in
ten SRAMs, schedules the messages and folds the results into the beliefs.

**Status: the tile is signed off; the top is not.** The tile runs through
our own flow to a routed, repaired, filled and extracted layout with GDS
and hand-off views, and its whole sign-off run (run 021: the flow of
commit 1bfb1b2, sign-off command run at commit ce43c2f) ends SIGNOFF PASS:
setup +16.4 ps at SS and hold +8.6 ps at FF on the sign-off extraction,
no pin over the slew limit, DRC, LVS by connectivity, clocks (port skew
45.4 ps, clock slew 34.2 ps) and IR drop (0.24%) pass. Setup closed with
the swap stage, which repairs setup, slew and hold on the routed
extraction by threshold swaps alone (the kit's LVT, RVT and SLVT cells of
one name share their layout but for the implant layers), so that no cell
moves and no wire changes. Slew closed with the slew stage, which splits
every net whose far loads are over 290 ps on the routed extraction with a
buffer half way (one for each side of the driver where the far loads lie
on both) and routes only those nets again, three rounds on the tile: the
tile's pins over the limit were the far ends of nets routed at two to
three times their pins' half perimeter around the gcells that the tile's
global route leaves over capacity in the schedule's register field, which
the resizer, judging a net's slew at its driver, left. The tile's hold,
+8.6 ps against 8 ps, leaves little for flat timing across the
hierarchy, which has not been run on this tile (it needs a top built on
it).

The top (run 016) is run 012's repaired and routed top taken through the
same swap stage and the final and GDS stages, each by its stage's recipe
but invoked directly, not by make: make would rebuild the top from its
scan stage after the flow changes since run 012, which run 018 then
did as far as the detailed route (below). Its swaps were timed on the tile views of
run 008, on which run 012 was built, and its sign-off run read the tile
of run 015, whose LEF and pins are those of run 008. A partial sign-off
run on it (every group that judges the layout, DRC included) passes
every group but slack, clocks and electrical: setup -165.8 ps at SS (496
endpoints, -10.3 ns in all; run 012: -452.3 ps, 871, -96.4 ns), worst now
scan_in[23] into reg_ack's scan input in the functional mode, which the
flow's constraints time from the register clock instead; hold -23.2 ps at
FF on 6 endpoints (unchanged), -7.4 ps at SS on one scan path whose
launching flop the swap stage made faster, and -171.5 ps of shift-mode
output hold on scan_out[23]; port skew 121.7 ps against 50 ps and clock
slew 219.0 ps against 60 ps (unchanged); 200 pins over the slew limit at
SS (311 before). The clock tree still sets most of what is open: the tree
builder balances the clock gates' registers on placement estimates, and
the feeder groups' clock nets in the crowded channels come out up to a
few hundred picoseconds longer on routes. RTL freeze is declared at
commit 3e23e46 (below). Every open item stands in `signoff/pending` with
its figure.

The top is being rebuilt by make on the current flow (run 022: commit
ecd1905's flow up to its eco stage, on run 021's signed-off tile views,
RTL of commit 3e23e46). Its clock tree stage holds leaves to ten
registers within 20 um and moves each leaf buffer that the tree builder
left away from its registers (the builder clusters only clock nets of
200 sinks or more), so that on its routed extraction before the eco
stage register clock pins over 60 ps at TT fell from 72 (run 018) to 2,
and port registers more than 50 ps from the mean from 76 to 24. It is routed, repaired by its eco
stage and routed again: on that route's extraction (the flow's
constraints, not the sign-off command) setup is -305.2 ps at SS (total
-38.3 ns; before the eco stage -320.6 ps and -92.3 ns), worst on the
band's long repeater chains from the feeders into the collector with the
capturing clock 161 ps early, and hold -39.3 ps at FF on the record
unit's beat registers. Its slew stage stopped twice on the route
(DRT-1231, then a report path that the retry's first version left
unsubstituted: commits af4cdfe and 0ae4434), then split 340 nets with
389 buffers and routed clean: slew and capacitance violations fell from
320 to 134, and setup at SS went from -305.2 to -491.5 ps (not yet
traced). The swap stage then took setup to -137.0 ps at SS (total
-0.66 ns) and the electrical violations to 79, with hold -39.9 ps at SS
and -37.6 ps at FF. At this commit the build was in its final stage;
GDS and views follow, then the top's sign-off run.
Run 022's record (runs/) holds its stages, times and paths. The top's
RTL-level sign-off groups (lock, design, bench, coverage, mutants) pass
on this RTL (run 022's record). Earlier trials that changed no setting:
run 013 (the tile with calibrated wire estimates) and run 014 (three top
variants to global route).

![Routed top](runs/images/016_top_final.png)

The routed top (run 016): the SRAM band on the west, eight tiles in four
rows of two, and the feeder registers in rows along the two channels that
the tile rows face. Flops are blue, SLVT cells orange, clock gates and
clock buffers green.

## Targets and results

Figures are from the runs named. Run 021 is the whole sign-off run on the
tile of run 017 taken by make through the slew stage on the flow of commit
1bfb1b2 (sign-off command at commit ce43c2f); run 017 is the tile rebuilt
by make from its RTL on the flow of commit f8a0a5f (tile RTL unchanged
since ed5b07a). Run 016 is run 012's
routed top (RTL of commit 3e23e46, flow of dc1c39a) through the swap,
final and GDS stages of commit 1c2997a, invoked directly, judged by a
partial run of the sign-off command (every group that judges the layout,
DRC included) with the tile of run 015; run 018's make-built top has no
sign-off run (above). Runs 008 to 012 are on older flows, 009 and earlier
on older top RTL.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup 30 ps, hold 8 ps | tile +16.4 ps setup at SS, +8.6 ps hold at FF (routed, sign-off extraction): met | 021 |
| | | top -165.8 ps setup at SS, -23.2 ps hold at FF, -7.4 ps hold at SS, -171.5 ps shift-mode output hold at SS (run 012's routed top after the swap stage); flat timing with the tiles: -151.0 ps setup at SS, -23.2 ps hold at FF | 016 |
| | | top rebuilt by make, after its swap stage, on the flow's own extraction and constraints (no sign-off run yet): -137.0 ps setup at SS, -39.9 ps hold at SS, -37.6 ps at FF | 022 |
| slew | 320 ps | tile none over at SS, TT or FF: met | 021 |
| | | top 200 pins over at SS, worst 2.124 ns | 016 |
| tile latency | at most 96 cycles, equal for every message | 63 cycles, spread 0 | 015 |
| tile interval | 48 cycles | 48 cycles | 015 |
| sweep time, 128 factors | 1,536 cycles | 1,536 cycles | top bench, workload run |
| stage balance | every tile arithmetic stage at least 700 ps | all 9 stages 789.0 to 844.0 ps (routed, extracted, `make check-stage-balance`) | 021 |
| tile utilisation | 58%, routed | 58.8% (5,970.9 um2 of cells in a 142.56 x 71.28 um core, die 144.29 x 73.44 um) | 021 |
| SLVT share | at most 35% a level | tile 8.54% of 47,243 cells, top 6.79% of 71,474 (`make check-vt`) | 021, 016 |
| scan chains | at most 700 flops | tile 16 chains of 301 or 302, shifted through (4,827 flops); top 24 of at most 396, shifted through with the tiles' 128 (152 chains, 47,764 flops, `make check-scan`) | 021, 016 |
| top outline | 1.25:1, long side south | 418.8 x 335.1 um | 011, 012 |
| channels | at most 10 um | 9.99 um | 011, 012 |
| static IR drop | 1% tile, 2% top | tile 0.24%; top 1.11% with ideal supplies on its M9 pins | 021, 016 |
| routing layers | tile M1 to M5, top M1 to M7 | tile M2 to M5; top M2 to M7, no signal wire on M8 or M9 | 008, 012 |
| clock skew | sign-off's limits | tile port skew 45.4 ps at SS (limit 50 ps), clock slew 34.2 ps at TT (limit 60 ps) | 021 |
| | | top port skew 121.7 ps at SS (limit 50 ps), clock slew 219.0 ps at TT on 62 pins (limit 60 ps) | 016 |
| power | | tile 10.12 mW in the tile bench's run; top 155.9 mW in the top bench's run, each tile counted at 10.1 mW | 021, 016 |
| mutants | 26 of 30, 14 of 20 in control | tile 27/30 and 15/20, top 29/30 and 20/20 | 015, bench on c30ee4a |
| coverage | 90% of lines and branches | tile 99.7% and 99.7%, top 99.85% and 99.38% | 015, bench on c30ee4a |

## RTL freeze

RTL freeze is declared at commit 3e23e46: `rtl/` and the SRAM models in
`sim/` stand as they were at that commit. A later change to them needs a
reason from a report, a review finding or a failing test, named in its
commit message. The routed runs on this RTL (011 and 012) show no miss that
the RTL sets: the top's worst routed paths come from the clock tree's skew
between the feeder groups and the band and from long wires that repair on
the extracted routes shortens, and the tile's (run 008) from routed
detours. The benches' line and branch coverage, at least 90% at each
level, is checked by CI on every commit.

| level | cell area at freeze | outline |
|---|---|---|
| tile | 5,959.5 um2 of cells, routed and repaired (run 008) | core 142.56 x 71.28 um, sized for 58% utilisation (59.0% routed), die 144.29 x 73.44 um |
| top | 8,986.8 um2 of standard cells (sign-off's figure); 108,380.0 um2 with the tiles, SRAMs and taps, without fill (the flow's report) (run 012) | 418.8 x 335.1 um (1.25:1), from the tiles in four rows of two with channels of 9.99 um and the SRAM band on the west |

## Open items and known weaknesses

- The top has no sign-off run on the current flow: run 022 must finish
  its slew, swap, final, GDS and views stages, and every miss of its run
  then goes into `signoff/pending` with its figure (the rows there now
  carry runs 016 and 018, with run 022's flow figures beside them).
- Flat timing across the hierarchy (`make check-flat-timing`) and the
  top's scan shift simulation (`make check-scan-top`) have not run on
  the tile of run 021 or on a top built on it. The tile's hold, +8.6 ps
  against 8 ps, leaves little for the 4 to 6 ps that a block can lose
  in flat timing.
- The tile's build is stale by make's stamps since commit af4cdfe
  changed the slew stage: the change acts only after DRT-1231, which
  none of the tile's three slew rounds met (their logs), so its result
  is expected unchanged, but the tile has not been rebuilt on it.
- A mutant survives the top's bench: feeder 0's `op_valid[0]` register
  stuck at 1 (29 of 30 caught, run 022's record). The tile samples that
  input only at its frame boundary, so the mutant makes tile 0 work on
  frames that the schedule leaves empty. By a reading of the RTL (not a
  run), the collector's stages follow its issue history, and the
  feeders' valid bits only enable the band's capture registers, so those
  results reach no port; the collector's assertion that results arrive
  in step with the issue history would see them, and why it does not
  fail the mutant's run was not traced. No test yet kills it.
- Three factor-store SRAMs find no clock tree net early enough for
  their tap in run 022 (best tap 21.8 to 103.6 ps short, on the clock tree stage's
  estimate).
- The slew stage's detailed route walks the whole design each round,
  however few nets it splits (about 20 minutes on the tile for one
  buffer).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gbp_pkg.sv` holds the shared sizes |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbenches of the tile and the top |
| `model/` | bit-exact Python reference model, schedule generator, vector generator |
| `tests/cases/` | vectors written by the model |
| `formal/` | Murphi models of the scheduler and the belief read-modify-write |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD and Yosys stages, with Python on OpenDB for floorplan, pins and scan |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, model |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs these tools, installed where they lie: OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 12 or later,
KLayout, Python 3.11 with numpy, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Rumur for `make model`, and the `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: both benches with coverage and mutants, the tile flow to global placement, early sign-off of both levels and the floorplan check |
| `make tile-gds tile-views` | tile from RTL to GDS and its hand-off views in `build/gbp_tile/` (GDS, netlist and SPEF in `final/`; LEF, Liberty per corner, SDC and pin order in `views/`) |
| `make top-cts` | top from RTL to its clock tree in `build/gbp_top/` (needs the tile's views); later stages `top-grt` to `top-views` as for the tile |
| `make signoff` | both levels to GDS, the sign-off command on each, and the own checks (hours) |
| `make tile-rc RC_RUN="run N" RC_FILE=FILE` | calibrates the tile's placement estimate of wire parasitics on the extraction of its routed database (`build/gbp_tile/drt/`) and writes FILE, which the stages read when RC_FILE names it; `top-rc` likewise (neither level uses one now; run 013) |
| `make checks` | the project's own checks: reset simulation, scan shift (`check-scan` on the tile, `check-scan-top` on the top with the tile as a block, which also fails unless the register clock's flops alone make the chain from scan_in[23], as the top's constraints assume), stage balance, SLVT share, flat timing |
| `make model` | the Murphi models (needs Rumur) |
| `python3 model/test_model.py` | unit tests of the reference model |
| `python3 model/make_vectors.py` | regenerates `tests/cases/` |
| `bash tests/run_unit_fms.sh` | unit bench of the FMS cell (and `run_unit_recip.sh`) |

Each level runs the stages synth, scan, floorplan, pdn, gpl, place, cts,
grt, drt, eco (repair on the routed database's own extraction and a new
detailed route, ECO_ROUNDS times, one by default; the top takes its
changed nets' guides from a fresh global route), slew (nets whose far
loads are over 290 ps on the extraction split by a buffer half way, and
only they routed again, SLEW_ROUNDS times: three on the tile, one on
the top, where the stage has not yet run), swap (setup and slew
repaired on the extraction of that route by threshold swaps alone, which
move no cell and change no wire, since the kit's LVT, RVT and SLVT cells
of one name share their layout but for the implant layers), final, gds
and views.
The top is not repaired on its global routes.

`build/` may be a link to a folder elsewhere. Each flow stage is redone only
when the hash of its inputs changes.
