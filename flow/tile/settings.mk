LEVEL := gbp_tile
DESIGN_JSON := designs/gbp_tile.json
SDC := constraints/gbp_tile_func.sdc
FLOW_SDC := flow/tile/flow.sdc
FLOORPLAN_SCRIPT := flow/tile/floorplan.py
PDN_SCRIPT := flow/tile/pdn.tcl

# EVERY STAGE
# Placement estimates of wires keep the platform's values (RC_FILE empty).
# Calibrated on run 008's routed tile (make tile-rc, run 013) they took
# the detailed-routed tile from -51.3 ps to -43.9 ps of setup, but the eco
# stage's new routes then lost it again (-165.8 ps after two rounds).
COMMON_VARS := ROUTING_LAYERS
ROUTING_LAYERS := M2-M5
RC_FILE :=

# SYNTHESIS
# ABC maps for 700 ps, which leaves room for wires, OCV and uncertainty in
# the 1 ns period. Synthesis uses LVT and RVT only, with LVT flops. DFFHQx4
# has no scan twin, and the weak xp and x1p cells are left out throughout.
SYNTH_VARS := SYNTH_VT SYNTH_KEEP SYNTH_ARGS SYNTH_ABC SYNTH_DONT_USE SYNTH_DELAY_PS
SYNTH_VT := LVT RVT
SYNTH_KEEP := gbp_fms gbp_recip
SYNTH_ARGS := -noabc
SYNTH_ABC := flow/common/synth.abc
SYNTH_DELAY_PS := 700
SYNTH_DONT_USE := DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# SCAN
SCAN_VARS := SCAN_ENABLE SCAN_CHAINS SCAN_MAX_FLOPS SCAN_NOT_LAST
SCAN_ENABLE := scan_en
SCAN_CHAINS := 16
SCAN_MAX_FLOPS := 700
SCAN_NOT_LAST :=

# FLOORPLAN
FLOORPLAN_VARS := UTILISATION GROWTH ASPECT CORE_MARGIN_X CORE_MARGIN_Y TAP_DISTANCE PIN_LAYER SCAN_CHAINS
UTILISATION := 58
GROWTH := 16
ASPECT := 0.5
CORE_MARGIN_X := 0.864
CORE_MARGIN_Y := 1.080
TAP_DISTANCE := 25
PIN_LAYER := M5

# POWER GRID
PDN_VARS :=

# GLOBAL PLACEMENT
# Repair may use SLVT on the paths that need it. Its share of the cells is
# held to the specification's limit by scripts/check_floorplan.py.
GPL_VARS := PLACE_DENSITY DONT_USE LAYER_ADJUSTMENTS
PLACE_DENSITY := 0.62
DONT_USE := DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*

# PLACEMENT REPAIR
# The setup margin stands for the clock skew and wiring still to come.
PLACE_VARS := SETUP_MARGIN HOLD_MARGIN DONT_USE
SETUP_MARGIN := 30
HOLD_MARGIN := 10

# CLOCK TREE
# The tree runs on M4 and M5. Clusters of up to 20 flops within 30 um keep
# the leaf nets short, and the x12 root drives the trunk across the 144 um
# width.
CTS_VARS := CLOCK_LAYERS CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_MARGIN HOLD_MARGIN DONT_USE
CLOCK_LAYERS := M4-M5
CLOCK_WIRE_LAYER := M5
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 30

# ROUTING
# Signals route on M2 to M5, the tile's top layer. The global router keeps
# back a quarter of every layer, the platform's own figure. Half of M2 and
# M3 overflowed in the middle of the tile at 57% utilisation (run 004).
ROUTE_VARS := LAYER_ADJUSTMENTS INCREMENTAL_ADJUSTMENTS CONGESTION_ITERATIONS
LAYER_ADJUSTMENTS := M2 0.25 M3 0.25 M4 0.25 M5 0.25
CONGESTION_ITERATIONS := 10
# The incremental routes of the repair stages keep the same reserve; the
# tile's global route ends without overflow.
INCREMENTAL_ADJUSTMENTS := $(LAYER_ADJUSTMENTS)

# REPAIR ON EXTRACTED WIRES
# Slew is repaired to 10% inside the limit, and setup and hold to 10 ps, on
# the routed database's own extraction. Hold repair may use the kit's delay
# cells, which the rest of the flow leaves out with the other weak cells.
# With plain buffers instead, on run 008's routed tile, the repair changed
# 2,004 cells rather than 962, and the new detailed route still had 13,551
# violations after its fifth pass (176 with the delay cells), so it was
# stopped.
# No longest wire is set for the slew repair (ECO_MAX_WIRE_LENGTH empty).
# On run 015's routed tile, a scratch repair with 60 um left 4 pins over
# the slew limit in the extraction, against 34 with 100 um and 58 with
# none, for 359, 79 and 52 new buffers (+1.0%, +0.3% and +0.2% of cell
# area). But the full eco stage with 60 um (1,262 cells changed) gave a
# new detailed route that met 33,176 violations in its first pass and
# still had 551 after its 13th, two hours in, and it was stopped; without
# the limit the stage changed 952 cells.
ECO_VARS := ECO_SLEW_MARGIN ECO_MAX_WIRE_LENGTH ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_CELLS
ECO_SLEW_MARGIN := 10
ECO_MAX_WIRE_LENGTH :=
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 10
ECO_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# SLEW REPAIR ON EXTRACTED WIRES
# Nets with loads over SLEW_TARGET ps on the repaired route's extraction
# are split half way by a SLEW_BUFFER (flow/common/slew.tcl). The target
# lies 30 ps under the Liberty's limit of 320 ps, for the new route and the
# sign-off command's extraction; the threshold swaps after it still take
# drivers of pins over the limit to their fastest threshold.
# On run 017's eco database a first round split 54 nets and took the
# flow's count of pins over the limit from 74 to 15 (both corners), but
# some split nets were routed with long detours (slew_net_10: 242 um of
# wire for 34 um of half perimeter, 474 ps at its far loads), so the tile
# ran two rounds: the second split 11 nets and left 3 (run 019), the
# loads of one net on both sides of its buffer. With a buffer for each
# side, a third round by hand on run 019's second-round database split 2
# nets and left none on the flow's extraction, so the tile runs three
# rounds; a round with nothing to split routes nothing.
SLEW_VARS := SLEW_TARGET SLEW_BUFFER
SLEW_TARGET := 290
SLEW_BUFFER := BUFx4_ASAP7_75t_R
SLEW_ROUNDS := 3

# THRESHOLD SWAP ON EXTRACTED WIRES
# Setup is repaired to 30 ps on the repaired route's own extraction by
# threshold swaps alone, and the drivers of pins over the slew limit take
# their fastest threshold; no cell moves and no wire changes. The margin
# stands for the sign-off command's extraction, which read run 008's tile
# 12.6 ps worse than the flow's. Cells on paths under the hold margin at
# either corner then take a slower threshold where setup through them
# stays over the setup margin.
SWAP_VARS := SWAP_CELLS SWAP_SETUP_MARGIN SWAP_HOLD_MARGIN
# The eco stage's delay cells (HB*xp67, left out elsewhere with the other
# weak cells) may change threshold here too: one sets the input port path
# op_data[411] (195.9 ps of an HB4xp67 in RVT).
SWAP_CELLS := *xp*_ASAP7*
SWAP_SETUP_MARGIN := 30
SWAP_HOLD_MARGIN := 10

# LAST REPAIR ON EXTRACTED WIRES
# The tile's swapped database passes sign-off (run 021) and goes on as it
# is.
FIX_VARS := FIX_SKIP
FIX_SKIP := 1

# FILL
# Each threshold flavour has its own implant layer, so fill and decaps
# come in all three flavours.
FINAL_VARS := FILL_CELLS
FILL_CELLS := $(foreach flavour,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(flavour)))
GDS_ALLOW_EMPTY :=
