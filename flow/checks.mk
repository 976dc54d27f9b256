# PROJECT CHECKS
FLOW_HOME ?= /opt/orfs/flow
CHECK_BUILD ?= $(BUILD)/checks

.PHONY: checks check-reset check-scan check-scan-top check-stage-balance check-vt check-flat-timing

checks: check-reset check-scan check-scan-top check-stage-balance check-vt check-flat-timing check-abstract check-pin-list check-liberty

# RESET
CHECK_RESET_LEVELS ?= gbp_tile gbp_top

check-reset:
	python3 scripts/reset_xsim.py $(CHECK_RESET_LEVELS) --build $(CHECK_BUILD)/reset

# SCAN SHIFT
# check-scan shifts through the tile's chains; check-scan-top through the
# top's, with its hardened tile as a block. The top's constraints time
# scan_in[23] to scan_out[23] from the register clock, since the stitch
# gives that clock's flops the top's last chain, and the top's check fails
# if that chain holds any other clock's flops or another chain holds the
# register clock's (--chain-clock).
CHECK_SCAN_LEVEL ?= gbp_tile
CHECK_SCAN_DATABASE ?= build/gbp_tile/final/final.odb
CHECK_SCAN_ARGS ?=
CHECK_SCAN_TOP_DATABASE ?= build/gbp_top/final/final.odb
CHECK_SCAN_TOP_ARGS ?= --block gbp_tile=build/gbp_tile/final/final.odb --chain-clock scan_in[23]=clk_reg

check-scan:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift_sim.py $(CHECK_SCAN_LEVEL) $(CHECK_SCAN_DATABASE) \
	  $(CHECK_SCAN_ARGS) --build $(CHECK_BUILD)/scan

check-scan-top:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift_sim.py gbp_top $(CHECK_SCAN_TOP_DATABASE) \
	  $(CHECK_SCAN_TOP_ARGS) --build $(CHECK_BUILD)/scan

# STAGE BALANCE
# A database with a clock tree is timed with propagated clocks. For a netlist
# give CHECK_BALANCE_DESIGN=path.v, and CHECK_BALANCE_ARGS= to keep clocks ideal.
CHECK_BALANCE_DESIGN ?= build/gbp_tile/final/final.odb
CHECK_BALANCE_SPEF ?= build/gbp_tile/final/final.spef
CHECK_BALANCE_SDC ?=
CHECK_BALANCE_ARGS ?= --propagated

check-stage-balance:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_stage_balance.py $(CHECK_BALANCE_DESIGN) \
	  $(if $(CHECK_BALANCE_SPEF),--spef $(CHECK_BALANCE_SPEF)) \
	  $(if $(CHECK_BALANCE_SDC),--sdc $(CHECK_BALANCE_SDC)) \
	  $(CHECK_BALANCE_ARGS) --log $(CHECK_BUILD)/stage_balance.log

# THRESHOLD VOLTAGE MIX
CHECK_VT_DATABASES ?= build/gbp_tile/final/final.odb build/gbp_top/final/final.odb

check-vt:
	@status=0; \
	for database in $(CHECK_VT_DATABASES); do \
	  openroad -python -no_splash -exit scripts/check_vt_mix.py $$database || status=1; \
	done; \
	exit $$status

# FLAT TIMING
# The top and its eight tiles are timed flat from each level's own netlist
# and SPEF, in one session per corner. FLAT_CRPR=0 gives a quicker run
# whose hold failures may be false.
FLAT_TOP_NETLIST ?= build/gbp_top/final/final.v
FLAT_TOP_SPEF ?= build/gbp_top/final/final.spef
FLAT_TILE_NETLIST ?= build/gbp_tile/final/final.v
FLAT_TILE_SPEF ?= build/gbp_tile/final/final.spef
FLAT_SDC ?= constraints/gbp_top_func.sdc
FLAT_CORNERS ?= slow fast
FLAT_CRPR ?= 1
FLAT_TIMEOUT ?= 7200

check-flat-timing:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(CHECK_BUILD)/flat_timing_$$corner.log; \
	  FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$$corner FLAT_CRPR=$(FLAT_CRPR) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_SDC=$(FLAT_SDC) \
	    timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $$log 2>&1; \
	  code=$$?; \
	  grep '^flat: ' $$log; \
	  if [ $$code -ne 0 ] || ! grep -q '^flat: PASS$$' $$log; then \
	    echo "flat: FAIL $$corner corner, sta exit $$code, log $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# Each level's views against its own final database, netlist and SPEF, for
# the levels in VIEW_LEVELS. The timing views are compared, one corner a
# session, with the netlist timed as the views were written, and a
# difference over VIEW_BOUND_PS fails.
VIEW_LEVELS ?= gbp_tile gbp_top
VIEW_CORNERS ?= slow typical fast
VIEW_BOUND_PS ?= 5
VIEW_LOAD_FF ?= 4
VIEW_TIMEOUT ?= 3600
VIEW_MACROS_gbp_top ?= $(foreach sram,fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib) \
  $(BUILD)/gbp_tile/views/gbp_tile_CORNER.lib
VIEW_BRIDGE_gbp_top ?= flow/top/bridge_bus.csv

.PHONY: check-abstract check-liberty check-pin-list

check-abstract:
	@status=0; \
	$(foreach level,$(VIEW_LEVELS),openroad -python -no_splash -exit scripts/check_abstract.py \
	  $(BUILD)/$(level)/final/final.odb $(BUILD)/$(level)/views/$(level).lef || status=1;) \
	exit $$status

check-liberty:
	@status=0; \
	$(foreach level,$(VIEW_LEVELS),FLOW_HOME=$(FLOW_HOME) python3 scripts/check_liberty.py $(level) \
	  --views $(BUILD)/$(level)/views --netlist $(BUILD)/$(level)/final/final.v \
	  --spef $(BUILD)/$(level)/final/final.spef --sdc constraints/$(level)_func.sdc \
	  $(if $(VIEW_MACROS_$(level)),--macros $(VIEW_MACROS_$(level))) --corners $(VIEW_CORNERS) \
	  --bound $(VIEW_BOUND_PS) --load $(VIEW_LOAD_FF) --timeout $(VIEW_TIMEOUT) \
	  --log $(CHECK_BUILD)/liberty || status=1;) \
	exit $$status

check-pin-list:
	@status=0; \
	$(foreach level,$(VIEW_LEVELS),openroad -python -no_splash -exit scripts/check_pin_list.py \
	  $(BUILD)/$(level)/final/final.odb $(BUILD)/$(level)/views/$(level)_pins.csv \
	  $(if $(VIEW_BRIDGE_$(level)),--bridge $(VIEW_BRIDGE_$(level))) || status=1;) \
	exit $$status
