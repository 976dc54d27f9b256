# Pembroke-GBP

Pembroke-GBP is a Gaussian belief propagation solver for robot localization,
hardened as one ASAP7 macro at 1.0 GHz. It holds a sliding window of 64
planar poses and up to 128 pose-to-pose factors, and sweeps information-form
messages over the factor graph in IEEE binary32. Eight copies of one message
tile (`gbp_tile`) eliminate the source pose of each message on a short
systolic row, and the top (`gbp_top`) keeps factors, messages and beliefs in
ten SRAMs, schedules the messages and folds the results into the beliefs.

**Status: not signed off.** The design is at trial-netlist stage: RTL, model,
benches, constraints and the flow through placement. Clock tree, routing,
GDS and the full sign-off run have not been done yet.

![Top placement, with a placeholder tile](runs/images/003_top_place.png)

The top as placed in run 003: the SRAM band on the west, eight tiles in four
rows of two, feeder groups in the two horizontal channels. The tiles are a
placeholder abstract of the plan's first size in this picture.

## Targets and results

Figures are from the runs named, on the RTL of commit ed5b07a. Nothing is
signed off: the flow stops at detailed placement with ideal clocks, so every
figure below is a placement estimate, and every check that needs a routed
layout is open in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, setup 30 ps, hold 8 ps | tile +25.2 ps setup, +9.9 ps hold (placed, ideal clock) | 002 |
| | | top -79.5 ps setup (placed, placeholder tile) | 003 |
| tile latency | at most 96 cycles, equal for every message | 63 cycles, spread 0 | tile bench |
| tile interval | 48 cycles | 48 cycles | tile bench |
| sweep time, 128 factors | 1,536 cycles | 1,536 cycles | top bench, workload run |
| stage balance | every tile arithmetic stage at least 700 ps | 7 of 9 stages at 826 to 880 ps; 2 not found by name | 002 |
| tile utilisation | 58%, routed | 53.1% placed | 002 |
| SLVT share | at most 35% a level | tile 1.9%, top 0% | 002, 003 |
| scan chains | at most 700 flops | tile 16 chains of 301 or 302 | 002 |
| top outline | 1.25:1, long side south | 367.5 x 294.0 um, 1.25:1 | 003 |
| channels | at most 10 um | 9.99 um | 003 |
| static IR drop | 1% tile, 2% top | not analysed | |
| routing layers | tile M1 to M5, top M1 to M7 | not routed | |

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
| `bash .ci/run` | the test command: both benches with their mutants, the tile flow to global placement, early sign-off of both levels and the floorplan check |
| `make tile-place` | tile from RTL to detailed placement in `build/gbp_tile/` |
| `make top-place` | top from RTL to detailed placement in `build/gbp_top/` (needs the tile's views) |
| `make checks` | the project's own checks: reset simulation, stage balance, SLVT share |
| `make model` | the Murphi models (needs Rumur) |
| `python3 model/test_model.py` | unit tests of the reference model |
| `python3 model/make_vectors.py` | regenerates `tests/cases/` |
| `bash tests/run_unit_fms.sh` | unit bench of the FMS cell (and `run_unit_recip.sh`) |

`build/` may be a link to a folder elsewhere. Each flow stage is redone only
when the hash of its inputs changes.
