# PROJECT CHECKS
FLOW_HOME ?= /opt/orfs/flow
CHECK_BUILD ?= build/checks

.PHONY: checks check-reset check-scan check-stage-balance check-vt

checks: check-reset check-scan check-stage-balance check-vt

# RESET
CHECK_RESET_LEVELS ?= gbp_tile gbp_top

check-reset:
	python3 scripts/reset_xsim.py $(CHECK_RESET_LEVELS) --build $(CHECK_BUILD)/reset

# SCAN SHIFT
# The top names its hardened tile as a block, for example
# CHECK_SCAN_LEVEL=gbp_top CHECK_SCAN_DATABASE=build/gbp_top/final/final.odb
# CHECK_SCAN_ARGS="--block gbp_tile=build/gbp_tile/final/final.odb".
CHECK_SCAN_LEVEL ?= gbp_tile
CHECK_SCAN_DATABASE ?= build/gbp_tile/final/final.odb
CHECK_SCAN_ARGS ?=

check-scan:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift_sim.py $(CHECK_SCAN_LEVEL) $(CHECK_SCAN_DATABASE) \
	  $(CHECK_SCAN_ARGS) --build $(CHECK_BUILD)/scan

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
