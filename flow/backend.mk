# Partition back end: clock tree, routing, finish, stream and views

BACKEND_SHARED := $(FLOW_SHARED) flow/rfi_band/scenes.tcl constraints/rfi_band.sdc
PARTITION_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
    $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
PARTITION_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
PYTHON_EXE ?= python3
ROUTED_VIEWS := $(BUILD)/rfi_band/routed/rfi_band.lef $(foreach corner,slow typ fast,$(BUILD)/rfi_band/routed/rfi_band_$(corner).lib)

.PHONY: cts route finish gds views-routed-rfi_band backend-rfi_band

# Clock tree
$(BUILD)/rfi_band/stamps/cts: $(BUILD)/rfi_band/6_detail_place.odb FORCE
	$(call stamp,$(BUILD)/rfi_band/stamps/cts,$(BUILD)/rfi_band/6_detail_place.odb $(BACKEND_SHARED) flow/rfi_band/cts.tcl flow/clone_gates.tcl)

$(BUILD)/rfi_band/7_cts.odb: $(BUILD)/rfi_band/stamps/cts
	@echo "clock tree: rfi_band"
	$(call layout_stage,rfi_band,flow/rfi_band/cts.tcl,$(BUILD)/rfi_band/7_cts.log)

# Global and detailed routing
$(BUILD)/rfi_band/stamps/route: $(BUILD)/rfi_band/7_cts.odb FORCE
	$(call stamp,$(BUILD)/rfi_band/stamps/route,$(BUILD)/rfi_band/7_cts.odb $(BACKEND_SHARED) flow/rfi_band/route.tcl)

$(BUILD)/rfi_band/8_global_route.odb $(BUILD)/rfi_band/9_detail_route.odb &: $(BUILD)/rfi_band/stamps/route
	@echo "routing: rfi_band"
	$(call layout_stage,rfi_band,flow/rfi_band/route.tcl,$(BUILD)/rfi_band/8_route.log)

# Fill, final database, DEF and netlist
$(BUILD)/rfi_band/stamps/finish: $(BUILD)/rfi_band/9_detail_route.odb FORCE
	$(call stamp,$(BUILD)/rfi_band/stamps/finish,$(BUILD)/rfi_band/9_detail_route.odb $(BACKEND_SHARED) flow/rfi_band/finish.tcl)

$(BUILD)/rfi_band/final.odb $(BUILD)/rfi_band/final.def $(BUILD)/rfi_band/final.v &: $(BUILD)/rfi_band/stamps/finish
	@echo "finish: rfi_band"
	$(call layout_stage,rfi_band,flow/rfi_band/finish.tcl,$(BUILD)/rfi_band/10_finish.log)

# Stream the layout with the kit's cells and SRAMs
$(BUILD)/rfi_band/stamps/gds: $(BUILD)/rfi_band/final.def FORCE
	$(call stamp,$(BUILD)/rfi_band/stamps/gds,$(BUILD)/rfi_band/final.def flow/gds_merge.py)

$(BUILD)/rfi_band/final.gds: $(BUILD)/rfi_band/stamps/gds
	@echo "stream: rfi_band"
	$(PYTHON_EXE) flow/gds_merge.py --def $(BUILD)/rfi_band/final.def --top rfi_band \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(addprefix --lef ,$(PARTITION_LEFS)) \
	    $(addprefix --gds ,$(PARTITION_GDS)) --out $@ > $(BUILD)/rfi_band/11_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/rfi_band/11_gds.log; exit 1; }

# Write the views from the routed database with extracted wires, one corner a session
# The views script reads the placed stage by name, so it runs in a folder where that name is the final database.
$(BUILD)/rfi_band/stamps/routed_views: $(BUILD)/rfi_band/final.odb FORCE
	$(call stamp,$(BUILD)/rfi_band/stamps/routed_views,$(BUILD)/rfi_band/final.odb $(BACKEND_SHARED) flow/rfi_band/extract.tcl flow/rfi_band/views.tcl flow/rfi_band/routed_views.tcl)

$(ROUTED_VIEWS) $(BUILD)/rfi_band/routed/rfi_band.spef &: $(BUILD)/rfi_band/stamps/routed_views
	@echo "routed views: rfi_band"
	@mkdir -p $(BUILD)/rfi_band/routed
	ln -sf ../final.odb $(BUILD)/rfi_band/routed/6_detail_place.odb
	LEVEL=rfi_band BUILD_DIR=$(BUILD)/rfi_band/routed $(LAYOUT) flow/rfi_band/extract.tcl \
	    > $(BUILD)/rfi_band/routed/extract.log 2>&1 || { tail -20 $(BUILD)/rfi_band/routed/extract.log; exit 1; }
	for corner in slow typ fast; do \
	    CORNER=$$corner LEVEL=rfi_band BUILD_DIR=$(BUILD)/rfi_band/routed $(LAYOUT) flow/rfi_band/routed_views.tcl \
	        > $(BUILD)/rfi_band/routed/views_$$corner.log 2>&1 || { tail -20 $(BUILD)/rfi_band/routed/views_$$corner.log; exit 1; }; \
	done

views-routed-rfi_band: $(ROUTED_VIEWS)

cts: $(BUILD)/rfi_band/7_cts.odb
route: $(BUILD)/rfi_band/9_detail_route.odb
finish: $(BUILD)/rfi_band/final.gds
gds: $(BUILD)/rfi_band/final.gds
backend-rfi_band: finish views-rfi_band

# Top back end: clock tree, routing, finish and stream
# The top reads the partition's routed abstract and timing views, whose clock insertion delay the top's
# tree is balanced against.

TOP_BACKEND_SHARED := $(FLOW_SHARED) flow/moraine/scenes.tcl constraints/moraine.sdc
TOP_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
TOP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(BUILD)/rfi_band/routed/rfi_band.lef

.PHONY: cts-moraine route-moraine finish-moraine gds-moraine picture-routed-moraine backend-moraine

# Run a back-end stage of the top on the partition's routed views
# Words: script, log.
define top_stage
	LEVEL=moraine BUILD_DIR=$(BUILD)/moraine PARTITION_LEF=$(abspath $(BUILD)/rfi_band/routed/rfi_band.lef) \
	    PARTITION_LIB=$(abspath $(BUILD)/rfi_band/routed/rfi_band_slow.lib) \
	    $(LAYOUT) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Clock tree
$(BUILD)/moraine/stamps/cts: $(BUILD)/moraine/6_detail_place.odb $(ROUTED_VIEWS) FORCE
	$(call stamp,$(BUILD)/moraine/stamps/cts,$(BUILD)/moraine/6_detail_place.odb $(ROUTED_VIEWS) $(TOP_BACKEND_SHARED) flow/moraine/cts.tcl flow/clone_gates.tcl)

$(BUILD)/moraine/7_cts.odb: $(BUILD)/moraine/stamps/cts
	@echo "clock tree: moraine"
	$(call top_stage,flow/moraine/cts.tcl,$(BUILD)/moraine/7_cts.log)

# Global and detailed routing
$(BUILD)/moraine/stamps/route: $(BUILD)/moraine/7_cts.odb FORCE
	$(call stamp,$(BUILD)/moraine/stamps/route,$(BUILD)/moraine/7_cts.odb $(TOP_BACKEND_SHARED) flow/moraine/route.tcl)

$(BUILD)/moraine/8_global_route.odb $(BUILD)/moraine/9_detail_route.odb &: $(BUILD)/moraine/stamps/route
	@echo "routing: moraine"
	$(call top_stage,flow/moraine/route.tcl,$(BUILD)/moraine/8_route.log)

# Fill, final database, DEF and netlist
$(BUILD)/moraine/stamps/finish: $(BUILD)/moraine/9_detail_route.odb FORCE
	$(call stamp,$(BUILD)/moraine/stamps/finish,$(BUILD)/moraine/9_detail_route.odb $(TOP_BACKEND_SHARED) flow/moraine/finish.tcl)

$(BUILD)/moraine/final.odb $(BUILD)/moraine/final.def $(BUILD)/moraine/final.v &: $(BUILD)/moraine/stamps/finish
	@echo "finish: moraine"
	$(call top_stage,flow/moraine/finish.tcl,$(BUILD)/moraine/10_finish.log)

# Stream the top with the kit's cells, its SRAMs and the partition's own stream
$(BUILD)/moraine/stamps/gds: $(BUILD)/moraine/final.def $(BUILD)/rfi_band/final.gds FORCE
	$(call stamp,$(BUILD)/moraine/stamps/gds,$(BUILD)/moraine/final.def $(BUILD)/rfi_band/final.gds $(BUILD)/rfi_band/routed/rfi_band.lef flow/gds_merge_top.py)

$(BUILD)/moraine/final.gds: $(BUILD)/moraine/stamps/gds
	@echo "stream: moraine"
	$(PYTHON_EXE) flow/gds_merge_top.py --def $(BUILD)/moraine/final.def --top moraine \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(addprefix --lef ,$(TOP_LEFS)) \
	    $(addprefix --gds ,$(TOP_GDS)) --block rfi_band=$(BUILD)/rfi_band/final.gds --out $@ \
	    > $(BUILD)/moraine/11_gds.log 2>&1 || { tail -20 $(BUILD)/moraine/11_gds.log; exit 1; }

# Picture of the routed partition
runs/rfi_band_routed.png: $(BUILD)/rfi_band/final.def flow/picture.tcl
	LEVEL=rfi_band DEF=$(BUILD)/rfi_band/final.def IMAGE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(BUILD)/rfi_band/picture_routed.log 2>&1 || { tail -20 $(BUILD)/rfi_band/picture_routed.log; exit 1; }

picture-routed-rfi_band: runs/rfi_band_routed.png
.PHONY: picture-routed-rfi_band

# Picture of the routed top
runs/moraine_routed.png: $(BUILD)/moraine/final.def flow/picture.tcl
	LEVEL=moraine DEF=$(BUILD)/moraine/final.def IMAGE=$@ PARTITION_LEF=$(abspath $(BUILD)/rfi_band/routed/rfi_band.lef) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(BUILD)/moraine/picture_routed.log 2>&1 || { tail -20 $(BUILD)/moraine/picture_routed.log; exit 1; }

cts-moraine: $(BUILD)/moraine/7_cts.odb
route-moraine: $(BUILD)/moraine/9_detail_route.odb
finish-moraine: $(BUILD)/moraine/final.odb
gds-moraine: $(BUILD)/moraine/final.gds
picture-routed-moraine: runs/moraine_routed.png runs/moraine_small.png

# The README's small picture of the routed top, 480 pixels wide
runs/moraine_small.png: $(BUILD)/moraine/final.def flow/picture.tcl
	LEVEL=moraine DEF=$(BUILD)/moraine/final.def IMAGE=$@ WIDTH=480 PARTITION_LEF=$(abspath $(BUILD)/rfi_band/routed/rfi_band.lef) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(BUILD)/moraine/picture_small.log 2>&1 || { tail -20 $(BUILD)/moraine/picture_small.log; exit 1; }
backend-moraine: gds-moraine
