# Licorice-DEM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build

# One thread count for every OpenROAD and Yosys run, so that runs repeat exactly
NUM_CORES := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Synthesis only: keep SLVT and RVT for repair and recovery, and DFFHQx4 out because it has no scan twin.
# The platform overwrites DONT_USE_CELLS, so it is passed on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* *_ASAP7_75t_SL *_ASAP7_75t_R

# ORFS for one level: $(call orfs,LEVEL)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD))/orfs/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# OpenROAD stages
FLOW_COMMON := flow/common
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*)))
STAGE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*

# $(call openroad_stage,SCRIPT,INPUT,SDC,SETTINGS): run one stage script into $@, with its log beside it
openroad_stage = echo "$(1) -> $@" && $(4) FLOW_COMMON=$(FLOW_COMMON) SLOW_LIBS='$(SLOW_LIBS)' STAGE_DONT_USE='$(STAGE_DONT_USE)' \
	STAGE_IN=$(2) STAGE_SDC=$(3) STAGE_OUT=$@ NUM_CORES=$(NUM_CORES) \
	$(OPENROAD) -log $(basename $@).log $(1) > /dev/null || { tail -n 20 $(basename $@).log; exit 1; }

# $(call ci_checks,DATABASE,SDC,LOG,PARTS): the CI checks of one mode on a placed database
ci_checks = echo "CI checks of $(1) with $(2)" && FLOW_COMMON=$(FLOW_COMMON) SLOW_LIBS='$(SLOW_LIBS)' \
	STAGE_DONT_USE='$(STAGE_DONT_USE)' STAGE_IN=$(1) STAGE_SDC=$(2) CI_PARTS='$(4)' NUM_CORES=$(NUM_CORES) \
	$(OPENROAD) -log $(3) $(FLOW_COMMON)/ci_checks.tcl > /dev/null || { grep -E "^(pass|FAIL)" $(3); tail -n 5 $(3); exit 1; } \
	&& grep -E "^(pass|FAIL)" $(3)

# $(call floorplan_check,DATABASE,RULES,LOG,SETTINGS): a placed database against its level's floorplan and scan rules
floorplan_check = echo "Floorplan check of $(1) with $(2)" && $(4) CHECK_DB=$(1) CHECK_RULES=$(2) \
	$(OPENROAD) -log $(3) scripts/check_floorplan.tcl > /dev/null || { grep -E "^(pass|FAIL)" $(3); exit 1; } \
	&& grep -E "^(pass|FAIL)" $(3)

# $(call content_stamp,FILES,SETTINGS): a stage depends on the stamp of its inputs, which is rewritten only when
# their content or the settings change
content_stamp = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: FORCE
FORCE:

include flow/dem_tile/tile.mk
include flow/dem_top/top.mk
include flow/checks.mk
include flow/views.mk
include flow/pictures.mk
include flow/signoff.mk
include flow/ci.mk
