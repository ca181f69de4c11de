# Channel tile: synthesis to GDS, timing views, and the tile's CI

TILE_DIR := $(BUILD)/dem_tile
TILE_ORFS := $(BUILD)/orfs/dem_tile/results/asap7/dem_tile/base
TILE_RTL ?= $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TILE_SDC := constraints/dem_tile_func.sdc
TILE_SHIFT_SDC := constraints/dem_tile_shift.sdc
TILE_COMMON := $(TILE_SDC) $(FLOW_COMMON)/open.tcl

# Settings by stage: floorplan, routing layers, placement
# The aspect of 2.8 keeps the tile narrow enough that the top's centre column, between tiles 3 and 4, is about
# 30 um wider than the keep-out under it. At 2.6 the column came out 2 um narrower than the keep-out.
TILE_SETTINGS := CORE_UTILIZATION=0.58 CORE_ASPECT_RATIO=2.8 \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M6 \
	PLACE_DENSITY=0.60

# Extracted parasitics of the final tile by corner
TILE_SPEF := $(foreach corner,slow typical fast,$(TILE_DIR)/6_final_$(corner).spef)

# Routing: layer adjustments for global route, and the margins of repair after it and in the ECO
# Hold at FF read about 6 ps worse once extracted than over global routes, and the top's flat timing reads hold
# inside a block up to 6 ps worse again, so repair at global route keeps 16 ps and the ECO restores 6.
TILE_ROUTE_SETTINGS := ROUTING_ADJUSTMENTS='M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15' SETUP_MARGIN=10 HOLD_MARGIN=16
TILE_ECO_SETTINGS := SETUP_MARGIN=10 HOLD_MARGIN=6

# The stamps hold the settings and the libraries, not the make files, so that an edit to a recipe alone reruns nothing
TILE_STAMP_SETTINGS := $(TILE_SETTINGS) $(STAGE_DONT_USE) $(SLOW_LIBS) $(NUM_CORES)

# Libraries by corner
# The fast RVT SIMPLE library appears twice, once under a link that carries the other libraries' date, so the
# link's target is left out.
corner_libs = $(filter-out %FAKE.lib %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*)))
TILE_LIBS_slow := $(SLOW_LIBS)
TILE_LIBS_typical := $(call corner_libs,TT)
TILE_LIBS_fast := $(call corner_libs,FF)

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-gplace tile-dplace tile-cts tile-cts-timing tile-grt tile-grt-timing \
	tile-drt tile-eco tile-final tile-spef tile-gds tile-final-timing tile-check tile-images tile-views ci-tile

tile-synth: $(TILE_DIR)/1_synth.odb
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-scan: $(TILE_DIR)/4_scan.odb
tile-gplace: $(TILE_DIR)/5_gplace.odb
tile-dplace: $(TILE_DIR)/6_dplace.odb
tile-cts: $(TILE_DIR)/7_cts.odb
tile-cts-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(TILE_DIR)/7_cts_$(mode)_$(corner).rpt))
tile-grt: $(TILE_DIR)/8_grt.odb
tile-grt-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(TILE_DIR)/8_grt_$(mode)_$(corner).rpt))
tile-drt: $(TILE_DIR)/9_drt.odb
tile-eco: $(TILE_DIR)/10_eco.odb
tile-final: $(TILE_DIR)/6_final.odb
tile-spef: $(TILE_SPEF)
tile-gds: $(TILE_DIR)/6_final.gds
tile-final-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(TILE_DIR)/6_final_$(mode)_$(corner).rpt))
tile-images: $(TILE_DIR)/6_dplace.layout.png
tile-views: $(TILE_DIR)/dem_tile.lef $(foreach corner,slow typical fast,$(TILE_DIR)/dem_tile_$(corner).lib $(TILE_DIR)/dem_tile_$(corner)_min.lib)

# Synthesis
# ORFS follows timestamps and misses changes to our own scripts, so synthesis starts clean whenever the stamp moves.
$(TILE_DIR)/1_synth.inputs: FORCE
	@$(call content_stamp,$(TILE_RTL) $(TILE_SDC) flow/dem_tile/config.mk $(FLOW_COMMON)/orfs.mk $(FLOW_COMMON)/synth.tcl,$(TILE_RTL) $(DONT_USE_CELLS))

$(TILE_DIR)/1_synth.odb: $(TILE_DIR)/1_synth.inputs
	@echo "ORFS synthesis -> $@"
	@$(call orfs,dem_tile) VERILOG_FILES='$(abspath $(TILE_RTL))' clean_synth > /dev/null
	@$(call orfs,dem_tile) VERILOG_FILES='$(abspath $(TILE_RTL))' synth > $(TILE_DIR)/1_synth.log 2>&1 \
		|| { tail -n 30 $(TILE_DIR)/1_synth.log; exit 1; }
	@cp $(TILE_ORFS)/1_2_yosys.v $(TILE_DIR)/1_synth.v
	@cp $(TILE_ORFS)/synchronizers.txt $(TILE_DIR)/
	@cp $(BUILD)/orfs/dem_tile/reports/asap7/dem_tile/base/synth_stat.txt $(TILE_DIR)/1_synth_stat.txt
	@cp $(TILE_ORFS)/1_synth.odb $@

# Each stage's stamp follows the database before it, so that one is brought up to date first

# Floorplan
$(TILE_DIR)/2_floorplan.inputs: $(TILE_DIR)/1_synth.odb FORCE
	@$(call content_stamp,$(TILE_DIR)/1_synth.odb flow/dem_tile/floorplan.tcl $(TILE_COMMON),$(TILE_STAMP_SETTINGS))

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/2_floorplan.inputs
	@$(call openroad_stage,flow/dem_tile/floorplan.tcl,$(TILE_DIR)/1_synth.odb,$(TILE_SDC),$(TILE_SETTINGS))

# Power grid
$(TILE_DIR)/3_pdn.inputs: $(TILE_DIR)/2_floorplan.odb FORCE
	@$(call content_stamp,$(TILE_DIR)/2_floorplan.odb flow/dem_tile/pdn.tcl $(TILE_COMMON),$(TILE_STAMP_SETTINGS))

$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/3_pdn.inputs
	@$(call openroad_stage,flow/dem_tile/pdn.tcl,$(TILE_DIR)/2_floorplan.odb,$(TILE_SDC),$(TILE_SETTINGS))

# Scan flops
$(TILE_DIR)/4_scan.inputs: $(TILE_DIR)/3_pdn.odb FORCE
	@$(call content_stamp,$(TILE_DIR)/3_pdn.odb $(TILE_DIR)/synchronizers.txt flow/dem_tile/scan.tcl $(TILE_COMMON),$(TILE_STAMP_SETTINGS))

$(TILE_DIR)/4_scan.odb: $(TILE_DIR)/4_scan.inputs
	@$(call openroad_stage,flow/dem_tile/scan.tcl,$(TILE_DIR)/3_pdn.odb,$(TILE_SDC),$(TILE_SETTINGS) SYNCHRONIZERS=$(TILE_DIR)/synchronizers.txt)

# Global placement
$(TILE_DIR)/5_gplace.inputs: $(TILE_DIR)/4_scan.odb FORCE
	@$(call content_stamp,$(TILE_DIR)/4_scan.odb flow/dem_tile/gplace.tcl $(TILE_COMMON),$(TILE_STAMP_SETTINGS))

$(TILE_DIR)/5_gplace.odb: $(TILE_DIR)/5_gplace.inputs
	@$(call openroad_stage,flow/dem_tile/gplace.tcl,$(TILE_DIR)/4_scan.odb,$(TILE_SDC),$(TILE_SETTINGS))

# Detailed placement
$(TILE_DIR)/6_dplace.inputs: $(TILE_DIR)/5_gplace.odb FORCE
	@$(call content_stamp,$(TILE_DIR)/5_gplace.odb flow/dem_tile/dplace.tcl $(TILE_COMMON),$(TILE_STAMP_SETTINGS))

$(TILE_DIR)/6_dplace.odb: $(TILE_DIR)/6_dplace.inputs
	@$(call openroad_stage,flow/dem_tile/dplace.tcl,$(TILE_DIR)/5_gplace.odb,$(TILE_SDC),$(TILE_SETTINGS))

# Clock trees and timing repair
$(TILE_DIR)/7_cts.inputs: $(TILE_DIR)/6_dplace.odb FORCE
	@$(call content_stamp,$(TILE_DIR)/6_dplace.odb flow/dem_tile/cts.tcl $(TILE_COMMON),$(TILE_STAMP_SETTINGS) $(TILE_LIBS_fast))

$(TILE_DIR)/7_cts.odb: $(TILE_DIR)/7_cts.inputs
	@$(call openroad_stage,flow/dem_tile/cts.tcl,$(TILE_DIR)/6_dplace.odb,$(TILE_SDC),$(TILE_SETTINGS) FAST_LIBS='$(TILE_LIBS_fast)')

# Post-tree timing by mode and corner, one session each
$(TILE_DIR)/7_cts_func_%.rpt: $(TILE_DIR)/7_cts.odb flow/dem_tile/timing.tcl flow/dem_tile/parasitics.tcl $(TILE_COMMON)
	@$(call openroad_stage,flow/dem_tile/timing.tcl,$<,$(TILE_SDC),CORNER_LIBS='$(TILE_LIBS_$*)')

$(TILE_DIR)/7_cts_shift_%.rpt: $(TILE_DIR)/7_cts.odb flow/dem_tile/timing.tcl flow/dem_tile/parasitics.tcl $(TILE_SHIFT_SDC) $(FLOW_COMMON)/open.tcl
	@$(call openroad_stage,flow/dem_tile/timing.tcl,$<,$(TILE_SHIFT_SDC),CORNER_LIBS='$(TILE_LIBS_$*)')

# Global route and repair
$(TILE_DIR)/8_grt.inputs: $(TILE_DIR)/7_cts.odb FORCE
	@$(call content_stamp,$(TILE_DIR)/7_cts.odb flow/dem_tile/grt.tcl $(TILE_COMMON),$(TILE_STAMP_SETTINGS) $(TILE_ROUTE_SETTINGS) $(TILE_LIBS_fast))

$(TILE_DIR)/8_grt.odb: $(TILE_DIR)/8_grt.inputs
	@$(call openroad_stage,flow/dem_tile/grt.tcl,$(TILE_DIR)/7_cts.odb,$(TILE_SDC),$(TILE_SETTINGS) $(TILE_ROUTE_SETTINGS) FAST_LIBS='$(TILE_LIBS_fast)')

# Global-route timing by mode and corner
$(TILE_DIR)/8_grt_func_%.rpt: $(TILE_DIR)/8_grt.odb flow/dem_tile/timing.tcl flow/dem_tile/parasitics.tcl $(TILE_COMMON)
	@$(call openroad_stage,flow/dem_tile/timing.tcl,$<,$(TILE_SDC),CORNER_LIBS='$(TILE_LIBS_$*)')

$(TILE_DIR)/8_grt_shift_%.rpt: $(TILE_DIR)/8_grt.odb flow/dem_tile/timing.tcl flow/dem_tile/parasitics.tcl $(TILE_SHIFT_SDC) $(FLOW_COMMON)/open.tcl
	@$(call openroad_stage,flow/dem_tile/timing.tcl,$<,$(TILE_SHIFT_SDC),CORNER_LIBS='$(TILE_LIBS_$*)')

# Filler, decap and detailed route
$(TILE_DIR)/9_drt.inputs: $(TILE_DIR)/8_grt.odb FORCE
	@$(call content_stamp,$(TILE_DIR)/8_grt.odb flow/dem_tile/drt.tcl $(TILE_COMMON),$(TILE_STAMP_SETTINGS))

$(TILE_DIR)/9_drt.odb: $(TILE_DIR)/9_drt.inputs
	@$(call openroad_stage,flow/dem_tile/drt.tcl,$(TILE_DIR)/8_grt.odb,$(TILE_SDC),$(TILE_SETTINGS))

# $(call extract,DATABASE,SPEF FILES,LOG): extraction in a session of its own, because it drops the router's
# patches from the database that it works on
extract = echo "flow/dem_tile/rcx.tcl -> $(2)" && FLOW_COMMON=$(FLOW_COMMON) SLOW_LIBS='$(SLOW_LIBS)' \
	STAGE_DONT_USE='$(STAGE_DONT_USE)' STAGE_IN=$(1) STAGE_SDC=$(TILE_SDC) SPEF_FILES='$(2)' NUM_CORES=$(NUM_CORES) \
	$(OPENROAD) -log $(3) flow/dem_tile/rcx.tcl > /dev/null || { tail -n 20 $(3); rm -f $(2); exit 1; }

# Timing and electrical ECO on the routed tile, over its extracted parasitics
TILE_DRT_SPEF := $(foreach corner,slow fast,$(TILE_DIR)/9_drt_$(corner).spef)

$(TILE_DRT_SPEF) &: $(TILE_DIR)/9_drt.odb flow/dem_tile/rcx.tcl
	@$(call extract,$<,$(TILE_DRT_SPEF),$(TILE_DIR)/9_drt_rcx.log)

# The stamp leaves the parasitics out, since they follow the routed database and carry the date of extraction
$(TILE_DIR)/10_eco.inputs: $(TILE_DIR)/9_drt.odb $(TILE_DRT_SPEF) FORCE
	@$(call content_stamp,$(TILE_DIR)/9_drt.odb flow/dem_tile/eco.tcl $(FLOW_COMMON)/eco.tcl $(TILE_COMMON),$(TILE_STAMP_SETTINGS) $(TILE_ECO_SETTINGS) $(TILE_LIBS_fast))

$(TILE_DIR)/10_eco.odb: $(TILE_DIR)/10_eco.inputs
	@$(call openroad_stage,flow/dem_tile/eco.tcl,$(TILE_DIR)/9_drt.odb,$(TILE_SDC),$(TILE_SETTINGS) $(TILE_ECO_SETTINGS) \
		FAST_LIBS='$(TILE_LIBS_fast)' SLOW_SPEF=$(TILE_DIR)/9_drt_slow.spef FAST_SPEF=$(TILE_DIR)/9_drt_fast.spef)

# Final database, its DEF and its netlist
$(TILE_DIR)/6_final.inputs: $(TILE_DIR)/10_eco.odb FORCE
	@$(call content_stamp,$(TILE_DIR)/10_eco.odb flow/dem_tile/final.tcl,)

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/6_final.inputs
	@$(call openroad_stage,flow/dem_tile/final.tcl,$(TILE_DIR)/10_eco.odb,$(TILE_SDC),)

$(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v: $(TILE_DIR)/6_final.odb ;

# Extraction of the final tile
$(TILE_SPEF) &: $(TILE_DIR)/6_final.odb flow/dem_tile/rcx.tcl
	@$(call extract,$<,$(TILE_SPEF),$(TILE_DIR)/6_final_rcx.log)

# Extracted timing by mode and corner
$(TILE_DIR)/6_final_func_%.rpt: $(TILE_DIR)/6_final_%.spef flow/dem_tile/timing.tcl flow/dem_tile/parasitics.tcl $(TILE_COMMON)
	@$(call openroad_stage,flow/dem_tile/timing.tcl,$(TILE_DIR)/6_final.odb,$(TILE_SDC),CORNER_LIBS='$(TILE_LIBS_$*)' STAGE_SPEF=$<)

$(TILE_DIR)/6_final_shift_%.rpt: $(TILE_DIR)/6_final_%.spef flow/dem_tile/timing.tcl flow/dem_tile/parasitics.tcl $(TILE_SHIFT_SDC) $(FLOW_COMMON)/open.tcl
	@$(call openroad_stage,flow/dem_tile/timing.tcl,$(TILE_DIR)/6_final.odb,$(TILE_SHIFT_SDC),CORNER_LIBS='$(TILE_LIBS_$*)' STAGE_SPEF=$<)

# GDS
# KLayout reads the LEFs named in the technology file relative to the DEF's folder, and a DEF streamed from
# elsewhere silently loses its vias. The technology file is therefore written with absolute LEF paths.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_DIR)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TILE_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.def $(TILE_DIR)/klayout.lyt $(TILE_CELL_GDS)
	@echo "KLayout merge -> $@"
	@klayout -zz -rd design_name=dem_tile -rd in_def=$(TILE_DIR)/6_final.def -rd in_files='$(TILE_CELL_GDS)' \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE_DIR)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(TILE_DIR)/6_final_gds.log; exit 1; }
	@! grep -E "^\[ERROR\]|LEF Cell .* has no matching" $(TILE_DIR)/6_final_gds.log

# Layout pictures
$(TILE_DIR)/6_dplace.layout.png: $(TILE_DIR)/6_dplace.odb flow/dem_tile/images.tcl
	@echo "flow/dem_tile/images.tcl -> $@"
	@STAGE_IN=$< QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(TILE_DIR)/images.log flow/dem_tile/images.tcl > /dev/null \
		|| { tail -n 20 $(TILE_DIR)/images.log; exit 1; }

# Abstract and timing views for the top
# They come from the routed tile with its extracted parasitics, with TILE_VIEWS_FROM=cts from the tile with its
# trees and placement parasitics, or with TILE_VIEWS_FROM=place from the globally placed tile. Each corner's view
# is written in a session that has only that corner's libraries.
# The placed tile has no clock tree yet, so its arcs carry the delay of the unbuffered clock nets and read slower
# than after the tree. CI takes these views only for the top's synthesis and early checks, which judge no slack.
TILE_VIEWS_FROM ?= route
ifeq ($(TILE_VIEWS_FROM),place)
$(TILE_DIR)/dem_tile.lef: $(TILE_DIR)/5_gplace.odb flow/dem_tile/abstract.tcl
	@$(call openroad_stage,flow/dem_tile/abstract.tcl,$<,$(TILE_SDC),)

$(TILE_DIR)/dem_tile_%.lib: $(TILE_DIR)/5_gplace.odb flow/dem_tile/views.tcl $(FLOW_COMMON)/timing_model.tcl flow/dem_tile/parasitics.tcl $(TILE_COMMON)
	@$(call openroad_stage,flow/dem_tile/views.tcl,$<,$(TILE_SDC),CORNER_LIBS='$(TILE_LIBS_$*)')
else ifeq ($(TILE_VIEWS_FROM),cts)
$(TILE_DIR)/dem_tile.lef: $(TILE_DIR)/7_cts.odb flow/dem_tile/abstract.tcl
	@$(call openroad_stage,flow/dem_tile/abstract.tcl,$<,$(TILE_SDC),)

$(TILE_DIR)/dem_tile_%.lib: $(TILE_DIR)/7_cts.odb flow/dem_tile/views.tcl $(FLOW_COMMON)/timing_model.tcl flow/dem_tile/parasitics.tcl $(TILE_COMMON)
	@$(call openroad_stage,flow/dem_tile/views.tcl,$<,$(TILE_SDC),CORNER_LIBS='$(TILE_LIBS_$*)')
else
$(TILE_DIR)/dem_tile.lef: $(TILE_DIR)/6_final.odb flow/dem_tile/abstract.tcl
	@$(call openroad_stage,flow/dem_tile/abstract.tcl,$<,$(TILE_SDC),)

$(TILE_DIR)/dem_tile_%.lib: $(TILE_DIR)/6_final_%.spef flow/dem_tile/views.tcl $(FLOW_COMMON)/timing_model.tcl flow/dem_tile/parasitics.tcl $(TILE_COMMON)
	@$(call openroad_stage,flow/dem_tile/views.tcl,$(TILE_DIR)/6_final.odb,$(TILE_SDC),CORNER_LIBS='$(TILE_LIBS_$*)' STAGE_SPEF=$<)
endif

# The same session writes each corner's min view (flow/dem_tile/views.tcl)
TILE_MIN_LIBS := $(foreach corner,slow typical fast,$(TILE_DIR)/dem_tile_$(corner)_min.lib)
$(TILE_MIN_LIBS): $(TILE_DIR)/dem_tile_%_min.lib: $(TILE_DIR)/dem_tile_%.lib
	@test -f $@ -a ! $@ -ot $< || { echo "$@ was not written with $<"; exit 1; }

# Floorplan and scan targets of the placed tile
tile-check: $(TILE_DIR)/6_dplace.odb
	@$(call floorplan_check,$<,flow/dem_tile/floorplan_rules.tcl,$(TILE_DIR)/check_floorplan.log,$(TILE_SETTINGS))

# CI: the flow through global placement, held to its constraints in both modes, its macros, its supply, and its
# floorplan and scan targets. Sign-off's early checks of the placed tile run beside these (ci-early-tile).
ci-tile: $(TILE_DIR)/5_gplace.odb
	@$(call ci_checks,$<,$(TILE_SDC),$(TILE_DIR)/ci_func.log,layout)
	@$(call ci_checks,$<,$(TILE_SHIFT_SDC),$(TILE_DIR)/ci_shift.log,)
	@$(call floorplan_check,$<,flow/dem_tile/floorplan_rules.tcl,$(TILE_DIR)/ci_floorplan.log,$(TILE_SETTINGS))
