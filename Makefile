BUILD ?= build
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: tile-place

include flow/tile.mk
-include flow/top.mk
include flow/checks.mk

# SIGN-OFF
# Both levels from their RTL to GDS and views, the sign-off command on each
# (the tile first, since the top's run reads the tile's), and the project's
# own checks. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	$(MAKE) tile-gds tile-views
	signoff run signoff/gbp_tile.toml
	$(MAKE) top-gds top-views
	signoff run signoff/gbp_top.toml
	$(MAKE) checks

# MODEL CHECKING
# Outside CI. Each model must finish within five minutes.
MODELS := scheduler_messages belief_pipeline

.PHONY: model
model:
	@mkdir -p $(BUILD)/formal
	@for name in $(MODELS); do \
	  rumur --output $(BUILD)/formal/$$name.c formal/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(BUILD)/formal/$$name $(BUILD)/formal/$$name.c -lpthread || exit 1; \
	  timeout 300 $(BUILD)/formal/$$name > $(BUILD)/formal/$$name.log 2>&1; \
	  grep -q "No error found" $(BUILD)/formal/$$name.log || { tail -20 $(BUILD)/formal/$$name.log; echo "model $$name: FAIL"; exit 1; }; \
	  echo "model $$name: PASS, $$(grep -o '[0-9]* states' $(BUILD)/formal/$$name.log | tail -1)"; \
	done
