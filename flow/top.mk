# TOP LEVEL
BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_BUILD ?= $(BUILD)/gbp_top
TOP_DESIGN ?= designs/gbp_top.json
TOP_RTL ?= $(shell python3 flow/common/design.py files $(TOP_DESIGN))

# Views of the hardened tile, written by the tile's flow. Liberty views that
# are not there yet leave paths into the tiles untimed.
TILE_VIEWS ?= $(BUILD)/gbp_tile/views
TILE_LEF ?= $(TILE_VIEWS)/gbp_tile.lef
TILE_LIB_SLOW ?= $(wildcard $(TILE_VIEWS)/gbp_tile_slow.lib)
TILE_LIB_FAST ?= $(wildcard $(TILE_VIEWS)/gbp_tile_fast.lib)

TOP_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
TOP_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# SYNTHESIS
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN. Each feeder group
# stays one module, so that the floorplan finds its cells by instance name.
TOP_DONT_USE ?= DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL
TOP_SYNTH_KEEP ?= gbp_feeder

top_synth_env = \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  LEVEL=gbp_top \
  STAGE_DIR=$(TOP_BUILD)/synth \
  RTL_FILES="--blackboxed-module gbp_tile --ignore-assertions $(TOP_RTL)" \
  TOP_MACRO_LIBS="$(TOP_SRAM_LIBS)" \
  SYNTH_VT="LVT RVT" \
  SYNTH_DONT_USE="$(TOP_DONT_USE)" \
  SYNTH_KEEP="$(TOP_SYNTH_KEEP)" \
  SYNTH_ARGS="" \
  SYNTH_ABC=flow/common/synth.abc \
  CLOCK_PERIOD_PS=1000

# PHYSICAL DESIGN
top_openroad_env = \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  LEVEL=gbp_top \
  THREADS=$(THREADS) \
  ROUTING_LAYERS=M2-M7 \
  TOP_MACRO_LEFS="$(TOP_SRAM_LEFS) $(TILE_LEF)" \
  TOP_MACRO_LIBS_SLOW="$(TOP_SRAM_LIBS) $(TILE_LIB_SLOW)" \
  TOP_MACRO_LIBS_FAST="$(TOP_SRAM_LIBS) $(TILE_LIB_FAST)" \
  SDC=constraints/gbp_top_func.sdc \
  DONT_USE="$(TOP_DONT_USE)"

# PLACEMENT
TOP_PLACE_DENSITY ?= 0.60
TOP_SETUP_MARGIN ?= 0
TOP_HOLD_MARGIN ?= 10
top_place_env = \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN)

.PHONY: top-synth top-floorplan top-place
.DELETE_ON_ERROR:

top-synth: $(TOP_BUILD)/synth/synth.v

top-floorplan: $(TOP_BUILD)/floorplan/pdn.odb

top-place: $(TOP_BUILD)/place/place.odb

$(TOP_BUILD)/synth/synth.v: $(TOP_RTL) flow/top/synth.tcl flow/common/synth.tcl flow/common/synth.abc
	mkdir -p $(@D)
	$(top_synth_env) TMPDIR=/tmp flow/common/run.sh $(@D)/synth.log yosys -c flow/top/synth.tcl

$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_BUILD)/synth/synth.v $(TILE_LEF) flow/top/floorplan.py \
    flow/top/pin_order.py flow/top/bridge_bus.csv flow/top/open.tcl
	mkdir -p $(@D)
	$(top_openroad_env) STAGE_DIR=$(@D) STAGE_INPUT=$< STAGE_TIMING=0 \
	  flow/common/run.sh $(@D)/floorplan.log openroad -python -exit flow/top/floorplan.py

$(TOP_BUILD)/floorplan/pdn.odb: $(TOP_BUILD)/floorplan/floorplan.odb flow/top/pdn.tcl
	$(top_openroad_env) STAGE_DIR=$(@D) STAGE_INPUT=$< STAGE_TIMING=0 \
	  flow/common/run.sh $(@D)/pdn.log openroad -exit -no_init flow/top/pdn.tcl

$(TOP_BUILD)/place/place.odb: $(TOP_BUILD)/floorplan/pdn.odb flow/top/place.tcl constraints/gbp_top_func.sdc \
    flow/common/report.tcl
	mkdir -p $(@D)
	$(top_openroad_env) $(top_place_env) STAGE_DIR=$(@D) STAGE_INPUT=$< STAGE_TIMING=1 \
	  flow/common/run.sh $(@D)/place.log openroad -exit -no_init flow/top/place.tcl
