# Top level: synthesis to GDS, timing by mode and corner, and the layout picture

TOP_DIR := $(BUILD)/dem_top
TOP_ORFS := $(BUILD)/orfs/dem_top/results/asap7/dem_top/base
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_SDC := constraints/dem_top_func.sdc
TOP_SHIFT_SDC := constraints/dem_top_shift.sdc
TOP_COMMON := $(FLOW_COMMON)/open.tcl flow/dem_top/common.tcl flow/dem_top/top.mk

# Settings by stage: routing layers
TOP_SETTINGS := MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7

# Every top run takes four threads, so that runs repeat exactly. The detailed route runs alone on fourteen: its
# first four passes kept more than seven of eight threads busy (run 20), so it takes the machine's cores but one.
TOP_THREADS := 4
TOP_DRT_THREADS := 14
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

# Tile views from the tile's own database
TILE_LEF ?= $(BUILD)/dem_tile/dem_tile.lef
TILE_LIB ?= $(BUILD)/dem_tile/dem_tile_slow.lib
TILE_LIB_typical ?= $(BUILD)/dem_tile/dem_tile_typical.lib
TILE_LIB_fast ?= $(BUILD)/dem_tile/dem_tile_fast.lib
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
TOP_SRAM_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib
TOP_MACRO_LIBS := $(TOP_SRAM_LIBS) $(TILE_LIB)
TOP_VIEWS := $(TILE_LEF) $(TILE_LIB)

# Libraries by corner, with the SRAMs' only view and the tile's view of the corner
TOP_LIBS_slow := $(SLOW_LIBS) $(TOP_MACRO_LIBS)
TOP_LIBS_typical := $(call corner_libs,TT) $(TOP_SRAM_LIBS) $(TILE_LIB_typical)
TOP_LIBS_fast := $(call corner_libs,FF) $(TOP_SRAM_LIBS) $(TILE_LIB_fast)
TILE_VIEW_slow := $(TILE_LIB)
TILE_VIEW_typical := $(TILE_LIB_typical)
TILE_VIEW_fast := $(TILE_LIB_fast)
# The tiles' min views, read by the stages that repair or report hold (flow/dem_top/common.tcl)
TILE_MIN_slow ?= $(BUILD)/dem_tile/dem_tile_slow_min.lib
TILE_MIN_typical ?= $(BUILD)/dem_tile/dem_tile_typical_min.lib
TILE_MIN_fast ?= $(BUILD)/dem_tile/dem_tile_fast_min.lib
TOP_MIN_VIEWS := slow $(TILE_MIN_slow) fast $(TILE_MIN_fast)

# Settings by stage: clock tree, repair and global route
# The hold margin is a few picoseconds after the tree. At global route it covers the move to extracted
# parasitics: with a margin of 5 ps there, run 27's routed top read -21.2 ps of hold on 72 endpoints, and their
# ECO took a second reroute of the whole die (1 hour 37 minutes).
TOP_CTS_SETTINGS := HOLD_MARGIN=5
TOP_ROUTE_SETTINGS := ROUTING_ADJUSTMENTS='M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15 M7 0.1' HOLD_MARGIN=15

# Extracted parasitics of the final top by corner
TOP_SPEF := $(foreach corner,slow typical fast,$(TOP_DIR)/6_final_$(corner).spef)

# $(call top_stage,SCRIPT,INPUT,SETTINGS): run one stage script into $@, with its log beside it; SETTINGS come last
# and may replace the SDC
top_stage = echo "$(1) -> $@" && $(TOP_SETTINGS) FLOW_COMMON=$(FLOW_COMMON) SLOW_LIBS='$(SLOW_LIBS) $(TOP_MACRO_LIBS)' \
	STAGE_DONT_USE='$(STAGE_DONT_USE)' STAGE_IN=$(2) STAGE_SDC=$(TOP_SDC) STAGE_OUT=$@ NUM_CORES=$(TOP_THREADS) \
	TOP_DIR=$(TOP_DIR) SYNCHRONIZERS=$(TOP_DIR)/synchronizers.txt $(3) \
	$(TOP_OPENROAD) $(1) > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }

.PHONY: top-synth top-floorplan top-pdn top-bumps top-scan top-gplace top-dplace top-timing top-cts top-cts-timing \
	top-grt top-grt-timing top-drt top-eco top-final top-spef top-gds top-final-timing top-image top-check ci-top

# Every stage from the power grid on also brings the committed bump list up to date
top-synth: $(TOP_DIR)/1_synth.odb
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb top-bumps
top-scan: $(TOP_DIR)/4_scan.odb top-bumps
top-gplace: $(TOP_DIR)/5_gplace.odb top-bumps
top-dplace: $(TOP_DIR)/6_dplace.odb top-bumps
top-timing: $(TOP_DIR)/6_dplace_timing.rpt top-bumps
top-cts: $(TOP_DIR)/7_cts.odb top-bumps
top-cts-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_DIR)/7_cts_$(mode)_$(corner).rpt)) top-bumps
top-grt: $(TOP_DIR)/8_grt.odb top-bumps
top-grt-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_DIR)/8_grt_$(mode)_$(corner).rpt)) top-bumps
top-drt: $(TOP_DIR)/9_drt.odb top-bumps
top-eco: $(TOP_DIR)/10_eco.odb top-bumps
top-final: $(TOP_DIR)/6_final.odb top-bumps
top-spef: $(TOP_SPEF)
top-gds: $(TOP_DIR)/6_final.gds
top-final-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_DIR)/6_final_$(mode)_$(corner).rpt))
top-image: $(TOP_DIR)/layout.png

# Synthesis, with the tile and the SRAMs as macros
$(TOP_DIR)/1_synth.inputs: $(TOP_VIEWS) FORCE
	@$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) flow/dem_top/config.mk $(FLOW_COMMON)/orfs.mk $(FLOW_COMMON)/synth.tcl,$(TOP_RTL) $(TOP_VIEWS) $(DONT_USE_CELLS))

$(TOP_DIR)/1_synth.odb: $(TOP_DIR)/1_synth.inputs
	$(call orfs,dem_top) NUM_CORES=$(TOP_THREADS) VERILOG_FILES='$(abspath $(TOP_RTL))' \
		TILE_LEF=$(abspath $(TILE_LEF)) TILE_LIB=$(abspath $(TILE_LIB)) clean_synth > /dev/null
	$(call orfs,dem_top) NUM_CORES=$(TOP_THREADS) VERILOG_FILES='$(abspath $(TOP_RTL))' \
		TILE_LEF=$(abspath $(TILE_LEF)) TILE_LIB=$(abspath $(TILE_LIB)) synth > $(TOP_DIR)/1_synth.log 2>&1 \
		|| { tail -n 30 $(TOP_DIR)/1_synth.log; exit 1; }
	cp $(TOP_ORFS)/1_2_yosys.v $(TOP_DIR)/1_synth.v
	cp $(TOP_ORFS)/synchronizers.txt $(TOP_DIR)/
	cp $(BUILD)/orfs/dem_top/reports/asap7/dem_top/base/synth_stat.txt $(TOP_DIR)/1_synth_stat.txt
	cp $(TOP_ORFS)/1_synth.odb $@

# Each stage's stamp follows the database before it, so that one is brought up to date first

# Floorplan
$(TOP_DIR)/2_floorplan.inputs: $(TOP_DIR)/1_synth.odb FORCE
	@$(call content_stamp,$(TOP_DIR)/1_synth.odb $(TOP_SDC) $(TOP_VIEWS) flow/dem_top/floorplan.tcl $(TOP_COMMON),)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.inputs
	@$(call top_stage,flow/dem_top/floorplan.tcl,$(TOP_DIR)/1_synth.odb)

# Power grid and bump feed points
$(TOP_DIR)/3_pdn.inputs: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(call content_stamp,$(TOP_DIR)/2_floorplan.odb flow/dem_top/pdn.tcl $(TOP_COMMON),)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.inputs
	@$(call top_stage,flow/dem_top/pdn.tcl,$(TOP_DIR)/2_floorplan.odb)

# Bump feed points for sign-off, committed beside its configuration
TOP_BUMPS := signoff/dem_top.bumps.toml

top-bumps: $(TOP_DIR)/3_pdn.odb
	@cmp -s $(TOP_DIR)/dem_top.bumps.toml $(TOP_BUMPS) || { cp $(TOP_DIR)/dem_top.bumps.toml $(TOP_BUMPS); echo "$(TOP_BUMPS) rewritten"; }

# Scan flops, with the tile's scan stage
$(TOP_DIR)/4_scan.inputs: $(TOP_DIR)/3_pdn.odb FORCE
	@$(call content_stamp,$(TOP_DIR)/3_pdn.odb $(TOP_DIR)/synchronizers.txt flow/dem_tile/scan.tcl $(TOP_COMMON),)

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/4_scan.inputs
	@$(call top_stage,flow/dem_tile/scan.tcl,$(TOP_DIR)/3_pdn.odb)

# Global placement
$(TOP_DIR)/5_gplace.inputs: $(TOP_DIR)/4_scan.odb FORCE
	@$(call content_stamp,$(TOP_DIR)/4_scan.odb $(TOP_SDC) flow/dem_top/gplace.tcl $(TOP_COMMON),)

$(TOP_DIR)/5_gplace.odb: $(TOP_DIR)/5_gplace.inputs
	@$(call top_stage,flow/dem_top/gplace.tcl,$(TOP_DIR)/4_scan.odb)

# Detailed placement
$(TOP_DIR)/6_dplace.inputs: $(TOP_DIR)/5_gplace.odb FORCE
	@$(call content_stamp,$(TOP_DIR)/5_gplace.odb $(TOP_SDC) flow/dem_top/dplace.tcl $(TOP_COMMON),)

$(TOP_DIR)/6_dplace.odb: $(TOP_DIR)/6_dplace.inputs
	@$(call top_stage,flow/dem_top/dplace.tcl,$(TOP_DIR)/5_gplace.odb)

# Placed timing at the slow corner
$(TOP_DIR)/6_dplace_timing.rpt: $(TOP_DIR)/6_dplace.odb flow/dem_top/timing.tcl flow/dem_top/clock.tcl
	@$(call top_stage,flow/dem_top/timing.tcl,$(TOP_DIR)/6_dplace.odb)

# Clock trees and timing repair at the slow and fast corners
$(TOP_DIR)/7_cts.inputs: $(TOP_DIR)/6_dplace.odb FORCE
	@$(call content_stamp,$(TOP_DIR)/6_dplace.odb $(TOP_SDC) $(TILE_LIB_fast) $(TILE_MIN_slow) $(TILE_MIN_fast) flow/dem_top/cts.tcl flow/dem_top/clock.tcl $(TOP_COMMON),$(TOP_CTS_SETTINGS) $(TOP_LIBS_fast))

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/7_cts.inputs
	@$(call top_stage,flow/dem_top/cts.tcl,$(TOP_DIR)/6_dplace.odb,$(TOP_CTS_SETTINGS) FAST_LIBS='$(TOP_LIBS_fast)' TILE_FAST_LIB=$(TILE_LIB_fast) TILE_LIB=$(TILE_LIB) \
		TILE_MIN_VIEWS='$(TOP_MIN_VIEWS)')

# Post-tree timing by mode and corner, one session each
top_timing = $(call top_stage,flow/dem_top/timing.tcl,$(1),CLOCK_TREE=built CORNER_LIBS='$(TOP_LIBS_$(3))' TILE_VIEW=$(TILE_VIEW_$(3)) \
	TILE_MIN_VIEWS='- $(TILE_MIN_$(3))' STAGE_SDC=$(2) $(4))

$(TOP_DIR)/7_cts_func_%.rpt: $(TOP_DIR)/7_cts.odb $(TILE_DIR)/dem_tile_%_min.lib flow/dem_top/timing.tcl flow/dem_top/clock.tcl $(TOP_SDC) $(TOP_COMMON)
	@$(call top_timing,$<,$(TOP_SDC),$*)

$(TOP_DIR)/7_cts_shift_%.rpt: $(TOP_DIR)/7_cts.odb $(TILE_DIR)/dem_tile_%_min.lib flow/dem_top/timing.tcl flow/dem_top/clock.tcl $(TOP_SHIFT_SDC) $(TOP_COMMON)
	@$(call top_timing,$<,$(TOP_SHIFT_SDC),$*)

# Global route and repair
$(TOP_DIR)/8_grt.inputs: $(TOP_DIR)/7_cts.odb FORCE
	@$(call content_stamp,$(TOP_DIR)/7_cts.odb $(TOP_SDC) $(TILE_MIN_slow) $(TILE_MIN_fast) flow/dem_top/grt.tcl $(TOP_COMMON),$(TOP_ROUTE_SETTINGS) $(TOP_LIBS_fast))

$(TOP_DIR)/8_grt.odb: $(TOP_DIR)/8_grt.inputs
	@$(call top_stage,flow/dem_top/grt.tcl,$(TOP_DIR)/7_cts.odb,$(TOP_ROUTE_SETTINGS) FAST_LIBS='$(TOP_LIBS_fast)' \
		TILE_MIN_VIEWS='$(TOP_MIN_VIEWS)')

$(TOP_DIR)/8_grt_func_%.rpt: $(TOP_DIR)/8_grt.odb $(TILE_DIR)/dem_tile_%_min.lib flow/dem_top/timing.tcl flow/dem_top/clock.tcl $(TOP_SDC) $(TOP_COMMON)
	@$(call top_timing,$<,$(TOP_SDC),$*)

$(TOP_DIR)/8_grt_shift_%.rpt: $(TOP_DIR)/8_grt.odb $(TILE_DIR)/dem_tile_%_min.lib flow/dem_top/timing.tcl flow/dem_top/clock.tcl $(TOP_SHIFT_SDC) $(TOP_COMMON)
	@$(call top_timing,$<,$(TOP_SHIFT_SDC),$*)

# Filler, decap and detailed route
$(TOP_DIR)/9_drt.inputs: $(TOP_DIR)/8_grt.odb FORCE
	@$(call content_stamp,$(TOP_DIR)/8_grt.odb flow/dem_top/drt.tcl $(TOP_COMMON),)

$(TOP_DIR)/9_drt.odb: TOP_THREADS := $(TOP_DRT_THREADS)
$(TOP_DIR)/9_drt.odb: $(TOP_DIR)/9_drt.inputs
	@$(call top_stage,flow/dem_top/drt.tcl,$(TOP_DIR)/8_grt.odb)

# Timing ECO on the routed top, over its extracted parasitics
TOP_DRT_SPEF := $(foreach corner,slow fast,$(TOP_DIR)/9_drt_$(corner).spef)
TOP_ECO_SETTINGS := SETUP_MARGIN=5 HOLD_MARGIN=3

$(TOP_DRT_SPEF) &: $(TOP_DIR)/9_drt.odb flow/dem_top/rcx.tcl
	@$(call top_stage,flow/dem_top/rcx.tcl,$<,SPEF_FILES='$(TOP_DRT_SPEF)')

# The stamp leaves the parasitics out, since they follow the routed database and carry the date of extraction
$(TOP_DIR)/10_eco.inputs: $(TOP_DIR)/9_drt.odb $(TOP_DRT_SPEF) FORCE
	@$(call content_stamp,$(TOP_DIR)/9_drt.odb $(TOP_SDC) $(TILE_MIN_slow) $(TILE_MIN_fast) flow/dem_top/eco.tcl $(FLOW_COMMON)/eco.tcl $(TOP_COMMON),$(TOP_ECO_SETTINGS) $(TOP_LIBS_fast))

$(TOP_DIR)/10_eco.odb: $(TOP_DIR)/10_eco.inputs
	@$(call top_stage,flow/dem_top/eco.tcl,$(TOP_DIR)/9_drt.odb,$(TOP_ECO_SETTINGS) FAST_LIBS='$(TOP_LIBS_fast)' \
		TILE_MIN_VIEWS='$(TOP_MIN_VIEWS)' SLOW_SPEF=$(TOP_DIR)/9_drt_slow.spef FAST_SPEF=$(TOP_DIR)/9_drt_fast.spef)

# Final database, DEF and netlist
$(TOP_DIR)/6_final.inputs: $(TOP_DIR)/10_eco.odb FORCE
	@$(call content_stamp,$(TOP_DIR)/10_eco.odb flow/dem_top/final.tcl,)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.inputs
	@$(call top_stage,flow/dem_top/final.tcl,$(TOP_DIR)/10_eco.odb)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb ;

# Extraction, one file for each corner
$(TOP_SPEF) &: $(TOP_DIR)/6_final.odb flow/dem_top/rcx.tcl
	@$(call top_stage,flow/dem_top/rcx.tcl,$<,SPEF_FILES='$(TOP_SPEF)')

# Final timing by mode and corner over the extracted parasitics
$(TOP_DIR)/6_final_func_%.rpt: $(TOP_DIR)/6_final_%.spef $(TILE_DIR)/dem_tile_%_min.lib flow/dem_top/timing.tcl flow/dem_top/clock.tcl $(TOP_SDC) $(TOP_COMMON)
	@$(call top_timing,$(TOP_DIR)/6_final.odb,$(TOP_SDC),$*,STAGE_SPEF=$<)

$(TOP_DIR)/6_final_shift_%.rpt: $(TOP_DIR)/6_final_%.spef $(TILE_DIR)/dem_tile_%_min.lib flow/dem_top/timing.tcl flow/dem_top/clock.tcl $(TOP_SHIFT_SDC) $(TOP_COMMON)
	@$(call top_timing,$(TOP_DIR)/6_final.odb,$(TOP_SHIFT_SDC),$*,STAGE_SPEF=$<)

# GDS
# The tile's own GDS goes in with the standard cells'. The platform ships no layout for the fakeram macros, so
# their cells stay empty, and only those may. KLayout reads the LEFs named in the technology file relative to the
# DEF's folder, so that file is written with absolute paths.
TOP_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_LEF_DIR)/fakeram_256x64.lef $(ASAP7_LEF_DIR)/fakeram7_256x32.lef $(abspath $(TILE_LEF))
TOP_CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_GDS ?= $(BUILD)/dem_tile/6_final.gds

$(TOP_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_DIR)/klayout.lyt $(TOP_CELL_GDS) $(TILE_GDS)
	@echo "KLayout merge -> $@"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dem_top -rd in_def=$(TOP_DIR)/6_final.def \
		-rd in_files='$(TOP_CELL_GDS) $(abspath $(TILE_GDS))' \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(TOP_DIR)/6_final_gds.log; exit 1; }
	@! grep -E "^\[ERROR\]" $(TOP_DIR)/6_final_gds.log

# Layout picture of the placed top
$(TOP_DIR)/layout.def: $(TOP_DIR)/6_dplace.odb flow/dem_top/def.tcl
	@$(call top_stage,flow/dem_top/def.tcl,$(TOP_DIR)/6_dplace.odb)

$(TOP_DIR)/layout.png: $(TOP_DIR)/layout.def flow/dem_top/image.py
	klayout -zz -r flow/dem_top/image.py -rd layout=$< -rd png=$@ -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd lefs='$(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(ASAP7_LEF_DIR)/fakeram_256x64.lef $(ASAP7_LEF_DIR)/fakeram7_256x32.lef $(abspath $(TILE_LEF))' \
		> $(TOP_DIR)/layout.log 2>&1 || { tail -n 20 $(TOP_DIR)/layout.log; exit 1; }

# Floorplan and scan rules, on the placed top
top-check: $(TOP_DIR)/6_dplace.odb
	@$(call top_rules,$<,$(TOP_DIR)/check_floorplan.log)

# CI: constraints of both modes, macros and supply on the top's power grid database, and its bump list
top_ci = echo "CI checks of $(1) with $(2)" && FLOW_COMMON=$(FLOW_COMMON) SLOW_LIBS='$(SLOW_LIBS) $(TOP_MACRO_LIBS)' \
	STAGE_DONT_USE='$(STAGE_DONT_USE)' STAGE_IN=$(1) STAGE_SDC=$(2) CI_PARTS='$(4)' NUM_CORES=$(TOP_THREADS) \
	$(TOP_OPENROAD) -log $(3) $(FLOW_COMMON)/ci_checks.tcl > /dev/null || { grep -E "^(pass|FAIL)" $(3); tail -n 5 $(3); exit 1; }; \
	grep -E "^(pass|FAIL)" $(3)
top_rules = $(TOP_SETTINGS) CHECK_DB=$(1) CHECK_RULES=flow/dem_top/floorplan_rules.tcl \
	$(TOP_OPENROAD) -log $(2) scripts/check_floorplan.tcl > /dev/null \
	|| { grep -E "^(pass|FAIL)" $(2); exit 1; }; grep -E "^(pass|FAIL)" $(2)

# CI stops the top at its power grid. The floorplan and scan rules are left to make top-check, because they judge
# the correlator's cells and the top's own chains, which exist only after global placement, and the top's scan and
# placement stages would add about 4 minutes to CI's longest path. The committed bump list must equal the one that
# the power grid stage has just written.
ci-top: $(TOP_DIR)/3_pdn.odb
	@$(call top_ci,$<,$(TOP_SDC),$(TOP_DIR)/ci_func.log,layout)
	@$(call top_ci,$<,$(TOP_SHIFT_SDC),$(TOP_DIR)/ci_shift.log,)
	@if cmp -s $(TOP_BUMPS) $(TOP_DIR)/dem_top.bumps.toml; then \
		echo "pass  bumps            $(TOP_BUMPS) equals the power grid stage's list"; \
	else \
		echo "FAIL  bumps            $(TOP_BUMPS) differs from $(TOP_DIR)/dem_top.bumps.toml: run make top-bumps and commit it"; \
		{ diff $(TOP_BUMPS) $(TOP_DIR)/dem_top.bumps.toml || true; } | head -n 10; \
		exit 1; \
	fi
