# Sign-off of both levels: the flow to GDS, a whole sign-off run of each level, the own checks, then the hand-off views

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_CORES := 10
SIGNOFF_FAILED := $(SIGNOFF_DIR)/failed.txt
SIGNOFF_OWN_CHECKS := gated-flops slvt-share scan-shift power-reports latency-lanes flat-timing floorplan-rules tile-wells \
	four-state

.PHONY: signoff signoff-tile-flow signoff-top-flow

# Everything that the two configurations and the own checks read, ECO stages included, since each level's final
# database is made from its last stage. top-final also brings the committed bump list up to date.
signoff-tile-flow: tile-gds tile-spef tile-views tile-final-timing
signoff-top-flow: top-final top-gds top-spef top-final-timing

# $(call signoff_run,LEVEL): a whole run of one level, which counts only with SIGNOFF PASS, so OPEN fails here too.
# The top's check of its levels finds the tile's run under build/signoff.
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(1) --record 2>&1 \
	| tee $(SIGNOFF_DIR)/$(1).txt || true; tail -n 1 $(SIGNOFF_DIR)/$(1).txt | grep -q "^SIGNOFF PASS"

# Every part runs whatever failed before it, except the top's flow, which waits for a tile that has built, and
# each failure is listed at the end. The parts that call make stay on lines of their own, so that make -n
# shows the sign-off runs instead of starting them.
signoff:
	@if [ "$(BUILD)" != build ]; then echo "The sign-off configurations read build/, so make signoff runs with BUILD=build only"; exit 1; fi
	@if [ "$(TILE_VIEWS_FROM)" != route ]; then echo "make signoff builds the top on the routed tile, not with TILE_VIEWS_FROM=$(TILE_VIEWS_FROM)"; exit 1; fi
	@mkdir -p $(SIGNOFF_DIR) && : > $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-tile-flow || echo "tile flow" >> $(SIGNOFF_FAILED)
	@if grep -qs "tile flow" $(SIGNOFF_FAILED); then echo "top flow not run, because the tile did not build"; \
		echo "top flow" >> $(SIGNOFF_FAILED); else $(MAKE) --no-print-directory signoff-top-flow || echo "top flow" >> $(SIGNOFF_FAILED); fi
	@$(call signoff_run,dem_tile) || echo "signoff dem_tile" >> $(SIGNOFF_FAILED)
	@$(call signoff_run,dem_top) || echo "signoff dem_top" >> $(SIGNOFF_FAILED)
	@for check in $(SIGNOFF_OWN_CHECKS); do \
		$(MAKE) --no-print-directory CHECK_STAGE=final $$check || echo "$$check" >> $(SIGNOFF_FAILED); done
	@$(MAKE) --no-print-directory views || echo "views" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed in: $$(paste -s -d , $(SIGNOFF_FAILED) | sed 's/,/, /g')"; exit 1; fi
	@echo "make signoff: SIGNOFF PASS at both levels, and every own check passed"
