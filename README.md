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
the resizer, judging a net's slew at its driver, left. Timed flat inside
run 022's top, the tiles' own paths keep +8.6 ps of hold at FF and
+24.8 ps at SS.

The top (run 023) is built by make from its RTL (commit 3e23e46) on the
views of run 021's tile, through every stage to GDS and views (run 022
up to its swap stage, then the fix stage of commit 578503b), and its
whole sign-off run ends with slack, clocks and electrical open and every
other group passing, DRC (on 286 of 1,428 windows), LVS by connectivity,
IR drop (1.39%), power (157.9 mW) and the benches among them. Open are:
setup -192.7 ps at SS on 130 endpoints (-1.44 ns in all), the feeders'
results into the band's collector over long repeater chains; hold
-5.9 ps at FF on 40 endpoints, the tiles' results into the east
feeders, whose clock arrives after the tiles'; port skew 169.5 ps at SS
against 50 ps and clock slew 103.6 ps at TT on 2 pins; 77 pins over the
slew limit at SS. Flat timing across the hierarchy fails with the same
top paths, and the top's scan shift simulation passes.

The fix stage (sizing and buffering of the endpoints that still fail
after the threshold swaps, with only the changed nets routed again)
took run 022's swapped top from hold -39.9 ps at SS to met and from
-1.77 to -1.44 ns of total setup slack, but its worst setup path from
-137.0 to -192.7 ps (run 022's whole sign-off run judged the top before
it). Both that loss and nearly all the slew misses come from one cause,
found with run 023: on the top's overflowed global-route grid, the
incremental global route of the slew and fix stages takes a changed net
around the gcells that the layer adjustments leave full, and the
detailed router follows those guides, so that the split and repaired
nets are routed at up to ten times their half perimeter. Without the
adjustments for the incremental route, the slew stage's changed nets'
guides over three times their half perimeter fall from 63 of 729 to 21
(a scratch session). Runs 022 and 023 (runs/) give the stages, times,
paths and the tool's lines.

RTL freeze is declared at commit 3e23e46 (below). Every open item stands
in `signoff/pending` with its figure. Earlier trials that changed no
setting: run 013 (the tile with calibrated wire estimates) and run 014
(three top variants to global route).

![Final top](runs/images/023_top_final.png)

The final top (run 023): the SRAM band on the west, eight tiles in four
rows of two, and the feeder registers in rows along the two channels that
the tile rows face. Flops are blue, SLVT cells orange, clock gates and
clock buffers green.

## Targets and results

Figures are from the runs named. Run 021 is the whole sign-off run on the
tile of run 017 taken by make through the slew stage on the flow of commit
1bfb1b2 (sign-off command at commit ce43c2f); run 017 is the tile rebuilt
by make from its RTL on the flow of commit f8a0a5f (tile RTL unchanged
since ed5b07a). Run 023 is the whole sign-off run (commit ccd9cd9) on
the top built by make on the flow of commits ecd1905 (to the eco stage),
0ae4434 (slew and swap stages) and 578503b (fix stage on), RTL of commit
3e23e46, with run 021's tile; run 022 is the same top without the fix
stage, judged by its own whole sign-off run (commit 7ad1d11). Each run's
own checks ran on the same databases. Runs 008 to 016 are on older
flows, 009 and earlier on older top RTL.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup 30 ps, hold 8 ps | tile +16.4 ps setup at SS, +8.6 ps hold at FF (routed, sign-off extraction): met | 021 |
| | | top -192.7 ps setup at SS (130 endpoints), -52.2 ps at TT, hold met at SS and TT, -5.9 ps at FF; flat timing with the tiles: -191.9 ps setup at SS, -13.2 ps hold at FF | 023 |
| | | top before the fix stage: -137.0 ps setup at SS (173 endpoints), -39.9 ps hold at SS, -11.2 ps at FF; flat timing: -136.0 ps setup at SS, -20.9 ps hold at FF | 022 |
| slew | 320 ps | tile none over at SS, TT or FF: met | 021 |
| | | top 77 pins over at SS, worst 628.4 ps | 023 |
| tile latency | at most 96 cycles, equal for every message | 63 cycles, spread 0 | 015 |
| tile interval | 48 cycles | 48 cycles | 015 |
| sweep time, 128 factors | 1,536 cycles | 1,536 cycles | top bench, workload run |
| stage balance | every tile arithmetic stage at least 700 ps | all 9 stages 789.0 to 844.0 ps (routed, extracted, `make check-stage-balance`) | 021 |
| tile utilisation | 58%, routed | 58.8% (5,970.9 um2 of cells in a 142.56 x 71.28 um core, die 144.29 x 73.44 um) | 021 |
| SLVT share | at most 35% a level | tile 8.54% of 47,243 cells, top 4.32% of 72,168 (`make check-vt`) | 021, 023 |
| scan chains | at most 700 flops | tile 16 chains of 301 or 302, shifted through (4,827 flops); top 24 of at most 396, shifted through with the tiles' 128 (152 chains, 47,764 flops, `make check-scan-top`) | 021, 023 |
| top outline | 1.25:1, long side south | 418.8 x 335.1 um | 022 |
| channels | at most 10 um | 9.99 um | 011, 012 |
| static IR drop | 1% tile, 2% top | tile 0.24%; top 1.39% with ideal supplies on its M9 pins | 021, 023 |
| routing layers | tile M1 to M5, top M1 to M7 | tile M2 to M5; top M2 to M7, no signal wire on M8 or M9 | 008, 022 |
| clock skew | sign-off's limits | tile port skew 45.4 ps at SS (limit 50 ps), clock slew 34.2 ps at TT (limit 60 ps) | 021 |
| | | top port skew 169.5 ps at SS (limit 50 ps), clock slew 103.6 ps at TT on 2 pins (limit 60 ps) | 023 |
| power | | tile 10.12 mW in the tile bench's run; top 157.9 mW in the top bench's run, each tile counted at 10.12 mW | 021, 023 |
| mutants | 26 of 30, 14 of 20 in control | tile 27/30 and 15/20, top 28/30 and 20/20 (29/30 in run 022) | 015, 023 |
| coverage | 90% of lines and branches | tile 99.7% and 99.7%, top 99.85% and 99.38% | 015, 023 |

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

- The top is not signed off: slack, clocks and electrical are open in
  run 023's sign-off run, and flat timing fails (the figures in
  `signoff/pending`).
- The record unit's fourth slot gate drives a subtree whose clock
  arrives late over routes two and a half to four times the nets' half
  perimeter in a region without congestion; this set run 022's hold
  misses at SS, which the fix stage's hold buffers mend, and the cause
  of the detours was not found. The flow's own timing reads the record
  unit's beat registers 23.7 ps short of hold at FF, where the sign-off
  command reads them met (not traced). The port
  skew comes from a few beat registers late on one leaf of the core
  clock's register tree (not traced further in this run).
- The slew and fix stages' incremental global route detours changed
  nets around the gcells that the top's layer adjustments leave full,
  which sets nearly all of the top's slew misses and its worst setup
  path. The flow still applies the adjustments there; a scratch build
  of the slew, swap and fix stages without them was started in this run
  and had not finished (run 023's record).
- The tile's build is stale by make's stamps since commit af4cdfe
  changed the slew stage: the change acts only after DRT-1231, which
  none of the tile's three slew rounds met (their logs), so its result
  is expected unchanged, but the tile has not been rebuilt on it. Since
  commit 578503b its final stage reads the fix stage's database, which
  for the tile is a copy of the swapped one, so a make of the tile's
  views reruns it from the slew stage (about two hours), and the whole
  top after it if the tile's views change in content.
- A mutant survives the top's bench: feeder 0's `op_valid[0]` register
  stuck at 1. No test can kill it from the top's ports. The tile samples
  that input only at its frame boundary, so the mutant makes tile 0 work
  on the frames that the schedule leaves empty, and its stray result
  beats land in tile 0's own result cycles, which the collector reads
  only for messages issued to tile 0. A scratch simulation of the
  mutant, built as the sign-off command builds it, recorded every output
  port on every cycle of the bench's ten runs, and every port matched
  the unmutated design. The RTL's own assertions (feeder: operand beat
  outside the tile's ready cycle; collector: tile result out of step
  with the issue history) fire on the same fault in RTL simulation (128
  times in the workload run), but the mutant runs simulate a netlist
  from which assertions are removed. The only effect is tile 0's extra
  activity.
- The top's mutant score depends on the machine's load: mutant 14, a
  node of the belief adder's leading-zero tree, is set aside when the
  command's own proof for it ends (37 s in run 022) and survives when
  that proof stops unfinished, as it did in run 023 beside a scratch
  build and in a scratch rerun of the mutant check (28 of 30, still over
  the bar of 26).
- The four-state reset simulation (`make check-reset`) passes, with
  every control output known after the resets, but notes clock-gate
  captures of an unknown enable after them: 3,960 in the tile (first the
  schedule's word 54 gate at 12.5 ns) and 150,130 in the top (first
  tile 0's schedule word 11 gate at 65.5 ns), in a run at commit
  1389fec. Their source was not traced.
- In a scratch run with its error limit raised, the top bench printed
  its pass line after assertion errors; only the sign-off command's scan
  of the log for errors catches them.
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
the top), swap (setup and slew
repaired on the extraction of that route by threshold swaps alone, which
move no cell and change no wire, since the kit's LVT, RVT and SLVT cells
of one name share their layout but for the implant layers), fix (the
endpoints that still fail repaired by sizing and buffering on the
extraction of the swapped database, and only the changed nets routed
again; the tile, which passes sign-off without it, skips it), final, gds
and views.
The top is not repaired on its global routes.

`build/` may be a link to a folder elsewhere. Each flow stage is redone only
when the hash of its inputs changes.
