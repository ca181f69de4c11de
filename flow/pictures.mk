# Layout pictures of the routed levels for the README and the run records

.PHONY: pictures
pictures: runs/layout_tile_routed.png runs/layout_top_routed.png

# Routing on M2 to M6
TILE_PICTURE_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

runs/layout_tile_routed.png: $(TILE_DIR)/6_final.def $(FLOW_COMMON)/routed_image.py
	klayout -zz -rd layout=$< -rd lefs='$(TILE_PICTURE_LEFS)' -rd png=$@ -rd width=420 -rd height=1150 \
		-rd macro_outlines=0 -r $(FLOW_COMMON)/routed_image.py

# Routing on M2 to M7 and the outlines of the tiles and SRAMs
TOP_PICTURE_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(ASAP7_LEF_DIR)/fakeram_256x64.lef $(ASAP7_LEF_DIR)/fakeram7_256x32.lef $(abspath $(TILE_LEF))

runs/layout_top_routed.png: $(TOP_DIR)/6_final.def $(FLOW_COMMON)/routed_image.py
	klayout -zz -rd layout=$< -rd lefs='$(TOP_PICTURE_LEFS)' -rd png=$@ -rd width=1400 -rd height=440 \
		-rd macro_outlines=1 -r $(FLOW_COMMON)/routed_image.py > $(TOP_DIR)/layout_routed.log 2>&1 \
		|| { tail -n 20 $(TOP_DIR)/layout_routed.log; exit 1; }
