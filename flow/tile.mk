TILE := LEVEL_SETTINGS=flow/tile/settings.mk BUILD=$(BUILD) THREADS=$(THREADS)

.PHONY: tile-synth tile-scan tile-floorplan tile-pdn tile-gpl tile-place tile-cts tile-grt tile-drt tile-eco tile-slew tile-swap tile-fix tile-final tile-gds tile-views tile-rc tile-check
tile-synth tile-scan tile-floorplan tile-pdn tile-gpl tile-place tile-cts tile-grt tile-drt tile-eco tile-slew tile-swap tile-fix tile-final tile-gds tile-views tile-rc:
	$(MAKE) -f flow/common/stages.mk $(TILE) $(patsubst tile-%,%,$@)

# Floorplan and scan targets, on the latest placed database
tile-check: tile-gpl
	openroad -python -exit scripts/check_floorplan.py gbp_tile $(BUILD)/gbp_tile/gpl/gpl.odb flow/tile/settings.mk
