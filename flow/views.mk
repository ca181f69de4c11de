# Hand-off views of both levels: GDS, LEF, Liberty and SPEF by corner, netlist, and resolved SDC by mode

VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# The files of one level's folder: $(call level_views,LEVEL)
level_views = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner)_min.lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))

.PHONY: views top-views

# The hand-off comes from the routed tile, never from the views that CI takes after its clock tree
ifeq ($(TILE_VIEWS_FROM),route)
views: $(call level_views,dem_tile) $(call level_views,dem_top)
	@echo "Hand-off views in $(VIEWS_DIR):"
	@cd $(VIEWS_DIR) && ls -l */
else
views:
	@echo "make views takes the routed tile's views, so it does not run with TILE_VIEWS_FROM=$(TILE_VIEWS_FROM)"; exit 1
endif

# Copies into the hand-off folder: $(call view_copies,LEVEL,BUILD FOLDER)
define view_copies
$(VIEWS_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D) && cp $$< $$@
$(VIEWS_DIR)/$(1)/$(1).lef: $(2)/$(1).lef
	@mkdir -p $$(@D) && cp $$< $$@
$(VIEWS_DIR)/$(1)/$(1).v: $(2)/6_final.v
	@mkdir -p $$(@D) && cp $$< $$@
$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(2)/$(1)_%.lib
	@mkdir -p $$(@D) && cp $$< $$@
$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(2)/6_final_%.spef
	@mkdir -p $$(@D) && cp $$< $$@
$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(2)/$(1)_%.sdc
	@mkdir -p $$(@D) && cp $$< $$@
endef
$(eval $(call view_copies,dem_tile,$(TILE_DIR)))
$(eval $(call view_copies,dem_top,$(TOP_DIR)))

# Resolved constraints
# The mode's SDC measures each port budget from the registers' mean clock arrival through a helper of the
# sign-off tool, so it is read on the final database over the slow corner's parasitics and written out again
# with the chosen reference registers. A second session reads the written file alone and must find the same
# worst slacks and TNS.
# $(call check_sdc,DATABASE,SPEF,LIBRARIES)
check_sdc = FLOW_HOME=$(FLOW_HOME) FLOW_COMMON=$(FLOW_COMMON) CORNER_LIBS='$(3)' STAGE_IN=$(1) STAGE_SDC=$@ \
	STAGE_SPEF=$(2) SDC_SLACK=$(basename $@).slack NUM_CORES=$(TOP_THREADS) \
	$(TOP_OPENROAD) -log $(basename $@).check.log scripts/check_sdc.tcl > /dev/null \
	|| { grep -E "^(PASS|FAIL)|ERROR" $(basename $@).check.log; rm -f $@; exit 1; }; \
	grep -E "^(PASS|FAIL)" $(basename $@).check.log

# The resolved files stay in the level's folder after the copy, so that a second make views does not write them again
.PRECIOUS: $(TILE_DIR)/dem_tile_%.sdc $(TOP_DIR)/dem_top_%.sdc

# Settings of the writing session
sdc_settings = STAGE_SPEF=$< SDC_SLACK=$(basename $@).slack

$(TILE_DIR)/dem_tile_%.sdc: $(TILE_DIR)/6_final_slow.spef constraints/dem_tile_%.sdc scripts/resolved_sdc.tcl \
		scripts/check_sdc.tcl flow/dem_tile/parasitics.tcl $(FLOW_COMMON)/open.tcl
	@$(call openroad_stage,scripts/resolved_sdc.tcl,$(TILE_DIR)/6_final.odb,constraints/dem_tile_$*.sdc,$(sdc_settings) CORNER_LIBS='$(TILE_LIBS_slow)')
	@$(call check_sdc,$(TILE_DIR)/6_final.odb,$<,$(TILE_LIBS_slow))

$(TOP_DIR)/dem_top_%.sdc: $(TOP_DIR)/6_final_slow.spef constraints/dem_top_%.sdc scripts/resolved_sdc.tcl \
		scripts/check_sdc.tcl flow/dem_tile/parasitics.tcl $(TOP_COMMON)
	@$(call top_stage,scripts/resolved_sdc.tcl,$(TOP_DIR)/6_final.odb,$(sdc_settings) STAGE_SDC=constraints/dem_top_$*.sdc CORNER_LIBS='$(TOP_LIBS_slow)')
	@$(call check_sdc,$(TOP_DIR)/6_final.odb,$<,$(TOP_LIBS_slow))

# Abstract and timing views of the top, as the tile's: each corner's Liberty in a session that holds only that
# corner's libraries, with the tile's view of the same corner
top-views: $(TOP_DIR)/dem_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/dem_top_$(corner).lib $(TOP_DIR)/dem_top_$(corner)_min.lib)

$(TOP_DIR)/dem_top.lef: $(TOP_DIR)/6_final.odb flow/dem_tile/abstract.tcl
	@$(call top_stage,flow/dem_tile/abstract.tcl,$<)

$(TOP_DIR)/dem_top_%.lib: $(TOP_DIR)/6_final_%.spef $(TILE_DIR)/dem_tile_%.lib $(TILE_DIR)/dem_tile_%_min.lib scripts/timing_view.tcl \
		$(FLOW_COMMON)/timing_model.tcl flow/dem_tile/parasitics.tcl $(TOP_SDC) $(TOP_COMMON)
	@$(call top_stage,scripts/timing_view.tcl,$(TOP_DIR)/6_final.odb,CORNER_LIBS='$(TOP_LIBS_$*)' STAGE_SPEF=$< \
		TILE_MIN_VIEWS='- $(TILE_DIR)/dem_tile_$*_min.lib')

# The same session writes each corner's min view
TOP_MIN_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/dem_top_$(corner)_min.lib)
$(TOP_MIN_LIBS): $(TOP_DIR)/dem_top_%_min.lib: $(TOP_DIR)/dem_top_%.lib
	@test -f $@ -a ! $@ -ot $< || { echo "$@ was not written with $<"; exit 1; }
