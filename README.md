# Pembroke-GBP

Pembroke-GBP is a Gaussian belief propagation solver for robot localization,
hardened as one ASAP7 macro at 1.0 GHz. It holds a sliding window of 64
planar poses and up to 128 pose-to-pose factors, and sweeps information-form
messages over the factor graph in IEEE binary32. Eight copies of one message
tile (`gbp_tile`) eliminate the source pose of each message on a short
systolic row, and the top (`gbp_top`) keeps factors, messages and beliefs in
ten SRAMs, schedules the messages and folds the results into the beliefs.

**Status: not signed off.** The tile runs through our own flow to a routed,
filled and extracted layout with GDS and views, and its whole sign-off run
(run 006) passes every check but slack, slew and the record: setup misses by
51.8 ps at SS and hold by 31.2 ps at FF, and 328 pins exceed the slew limit,
for want of a repair round on the extracted database. The top runs through
detailed placement; its clock tree, routing and sign-off run have not been
done. Every open item stands in `signoff/pending` with its figure.

![Top placement with the tile's own abstract](runs/images/005_top_place.png)

The top as placed in run 005: the SRAM band on the west, eight tiles in four
rows of two, feeder groups in the two channels that the tile rows face.

## Targets and results

Figures are from the runs named, on the RTL of commit 2d20dd2 (the tile's
RTL is unchanged since ed5b07a). Placement figures use ideal clocks. Run
006 is the sign-off command on the routed tile, and run 007 placed the top
with that tile's views.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup 30 ps, hold 8 ps | tile -51.8 ps setup at SS, -31.2 ps hold at FF (routed, sign-off extraction) | 006 |
| | | top +22.8 ps setup, +8.8 ps hold (placed, ideal clock) | 007 |
| tile latency | at most 96 cycles, equal for every message | 63 cycles, spread 0 | tile bench |
| tile interval | 48 cycles | 48 cycles | tile bench |
| sweep time, 128 factors | 1,536 cycles | 1,536 cycles | top bench, workload run |
| stage balance | every tile arithmetic stage at least 700 ps | all 9 stages 790 to 915 ps (routed, extracted) | 006 |
| tile utilisation | 58%, routed | 58.1% at global route | 004 |
| SLVT share | at most 35% a level | tile 8.3%, top 0% | 006, 005 |
| scan chains | at most 700 flops | tile 16 chains of 301 or 302, top 24 of at most 385 | 004, 005 |
| top outline | 1.25:1, long side south | 418.8 x 335.1 um | 005 |
| channels | at most 10 um | 9.99 um | 005 |
| static IR drop | 1% tile, 2% top | tile 0.24%; top not analysed | 006 |
| routing layers | tile M1 to M5, top M1 to M7 | tile M2 to M5; top not routed | 004 |
| mutants | 26 of 30, 14 of 20 in control | tile 27/30 and 15/20, top 29/30 and 20/20 | 006, CI |
| coverage | 90% of lines and branches | tile 99.7% and 99.7%, top 99.9% and 99.4% | 006, CI |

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
| `make tile-gds tile-views` | tile from RTL to GDS, abstract and Liberty views in `build/gbp_tile/` |
| `make top-place` | top from RTL to detailed placement in `build/gbp_top/` (needs the tile's views) |
| `make signoff` | both levels to GDS, the sign-off command on each, and the own checks (hours) |
| `make checks` | the project's own checks: reset simulation, scan shift, stage balance, SLVT share, flat timing |
| `make model` | the Murphi models (needs Rumur) |
| `python3 model/test_model.py` | unit tests of the reference model |
| `python3 model/make_vectors.py` | regenerates `tests/cases/` |
| `bash tests/run_unit_fms.sh` | unit bench of the FMS cell (and `run_unit_recip.sh`) |

`build/` may be a link to a folder elsewhere. Each flow stage is redone only
when the hash of its inputs changes.
