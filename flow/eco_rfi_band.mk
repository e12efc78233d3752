# Partition ECO: the released partition with the patches in eco/ applied

ECO ?= $(BUILD)/eco
ECO_BAND := $(ECO)/rfi_band
RELEASE_BAND := $(BUILD)/rfi_band
FROZEN_SOURCES = $(shell find rtl doc tb model designs -type f | LC_ALL=C sort)

# Apply the patches in a fixed order: RTL, specification, bench, then any other by name
ECO_PATCH_ORDER := eco/rtl.patch eco/spec.patch eco/bench.patch
ECO_PATCHES = $(wildcard $(ECO_PATCH_ORDER)) $(filter-out $(ECO_PATCH_ORDER),$(sort $(wildcard eco/*.patch)))

# The patched partition RTL, in the release's compile order
# Listed from the patched copy when a recipe runs, so that a file that a patch adds is read too.
ECO_RTL_rfi_band = $(ECO)/src/rtl/moraine_pkg.sv \
    $(shell ls $(ECO)/src/rtl/lib/*.sv | LC_ALL=C sort) $(shell ls $(ECO)/src/rtl/band/*.sv | LC_ALL=C sort)

.PHONY: eco-src eco-synth-rfi_band eco-layout-rfi_band eco-gds-rfi_band eco-routed-views-rfi_band eco-rfi_band

# Patched sources
$(ECO)/stamps/src: FORCE
	$(call stamp,$(ECO)/stamps/src,$(FROZEN_SOURCES) $(ECO_PATCHES))

$(ECO)/src/patches.txt: $(ECO)/stamps/src
	@echo "eco sources: $(ECO_PATCHES)"
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl doc tb model designs $(ECO)/src/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO)/src -i $(abspath .)/$$patch \
	        || { echo "eco sources: $$patch does not apply"; exit 1; }; \
	done
	if find $(ECO)/src -name '*.rej' | grep -q .; then echo "eco sources: rejected hunks"; exit 1; fi
	sha256sum $(ECO_PATCHES) > $@

# Synthesis of the patched partition, with the release's script and constraints
$(ECO_BAND)/stamps/synth: $(ECO)/src/patches.txt FORCE
	$(call stamp,$(ECO_BAND)/stamps/synth,$(ECO_RTL_rfi_band) constraints/rfi_band.sdc tools/synth.tcl tools/tools.mk)

$(ECO_BAND)/synth/rfi_band.v: $(ECO_BAND)/stamps/synth
	@echo "eco synthesis: rfi_band"
	@mkdir -p $(ECO_BAND)/synth
	$(SYNTHESIZE) rfi_band $(ECO_BAND)/synth constraints/rfi_band.sdc $(ECO_RTL_rfi_band) > $(ECO_BAND)/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_BAND)/1_synth.log; exit 1; }
	@grep -E "FLOW-040" $(ECO_BAND)/1_synth.log || true

eco-src: $(ECO)/src/patches.txt
eco-synth-rfi_band: $(ECO_BAND)/synth/rfi_band.v

# ECO on the routed release partition
# The release's files are read only, so they are stamped by content and never named as prerequisites,
# which would let make rebuild them.
RELEASE_ECO_INPUTS := $(RELEASE_BAND)/final.odb $(RELEASE_BAND)/final.def $(RELEASE_BAND)/final.v $(RELEASE_BAND)/synth/rfi_band.v
ECO_VIEWS := $(ECO_BAND)/routed/rfi_band.lef $(foreach corner,slow typ fast,$(ECO_BAND)/routed/rfi_band_$(corner).lib)
SLOW_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEFS := $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

$(ECO_BAND)/stamps/layout: $(ECO_BAND)/synth/rfi_band.v FORCE
	$(call stamp,$(ECO_BAND)/stamps/layout,$(RELEASE_ECO_INPUTS) $(ECO_BAND)/synth/rfi_band.v $(BACKEND_SHARED) \
	    scripts/eco_changes.py scripts/eco_report.py flow/rfi_band/eco.tcl)

$(ECO_BAND)/final.odb $(ECO_BAND)/final.def $(ECO_BAND)/final.v $(ECO_BAND)/eco_report.txt &: $(ECO_BAND)/stamps/layout
	@echo "eco changes: rfi_band"
	$(PYTHON_EXE) scripts/eco_changes.py --release $(RELEASE_BAND)/synth/rfi_band.v --patched $(ECO_BAND)/synth/rfi_band.v \
	    --routed $(RELEASE_BAND)/final.v --liberty $(SLOW_CELLS) $(addprefix --lef ,$(SRAM_LEFS)) \
	    --report $(ECO_BAND)/eco_changes.txt --patch $(ECO_BAND)/eco_patch.tcl --work $(ECO_BAND)/changes \
	    > $(ECO_BAND)/eco_changes.log 2>&1 || { tail -20 $(ECO_BAND)/eco_changes.log; exit 1; }
	@tail -1 $(ECO_BAND)/eco_changes.log
	@echo "eco layout: rfi_band"
	LEVEL=rfi_band BUILD_DIR=$(ECO_BAND) RELEASE_DB=$(RELEASE_BAND)/final.odb ECO_PATCH=$(ECO_BAND)/eco_patch.tcl \
	    $(LAYOUT) flow/rfi_band/eco.tcl > $(ECO_BAND)/eco.log 2>&1 || { tail -20 $(ECO_BAND)/eco.log; exit 1; }
	$(PYTHON_EXE) scripts/eco_report.py --release $(RELEASE_BAND)/final.def --eco $(ECO_BAND)/final.def \
	    --changes $(ECO_BAND)/eco_changes.txt --edits $(ECO_BAND)/eco_edits.txt --log $(ECO_BAND)/eco.log \
	    --out $(ECO_BAND)/eco_report.txt

# Stream the ECO layout as the release does
$(ECO_BAND)/stamps/gds: $(ECO_BAND)/final.def FORCE
	$(call stamp,$(ECO_BAND)/stamps/gds,$(ECO_BAND)/final.def flow/gds_merge.py)

$(ECO_BAND)/final.gds: $(ECO_BAND)/stamps/gds
	@echo "eco stream: rfi_band"
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_BAND)/final.def --top rfi_band \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(addprefix --lef ,$(PARTITION_LEFS)) \
	    $(addprefix --gds ,$(PARTITION_GDS)) --out $@ > $(ECO_BAND)/11_gds.log 2>&1 \
	    || { tail -20 $(ECO_BAND)/11_gds.log; exit 1; }

# Extract the ECO layout and write its views, one corner a session
$(ECO_BAND)/stamps/routed_views: $(ECO_BAND)/final.odb FORCE
	$(call stamp,$(ECO_BAND)/stamps/routed_views,$(ECO_BAND)/final.odb $(BACKEND_SHARED) flow/rfi_band/extract.tcl flow/rfi_band/views.tcl flow/rfi_band/routed_views.tcl)

$(ECO_VIEWS) $(ECO_BAND)/routed/rfi_band.spef &: $(ECO_BAND)/stamps/routed_views
	@echo "eco routed views: rfi_band"
	@mkdir -p $(ECO_BAND)/routed
	ln -sf ../final.odb $(ECO_BAND)/routed/6_detail_place.odb
	LEVEL=rfi_band BUILD_DIR=$(ECO_BAND)/routed $(LAYOUT) flow/rfi_band/extract.tcl \
	    > $(ECO_BAND)/routed/extract.log 2>&1 || { tail -20 $(ECO_BAND)/routed/extract.log; exit 1; }
	for corner in slow typ fast; do \
	    CORNER=$$corner LEVEL=rfi_band BUILD_DIR=$(ECO_BAND)/routed $(LAYOUT) flow/rfi_band/routed_views.tcl \
	        > $(ECO_BAND)/routed/views_$$corner.log 2>&1 || { tail -20 $(ECO_BAND)/routed/views_$$corner.log; exit 1; }; \
	done

# Pin the thread budget of every ECO stage
ECO_THREADS ?= 6
$(ECO)/src/patches.txt $(ECO_BAND)/synth/rfi_band.v $(ECO_BAND)/final.odb $(ECO_BAND)/final.gds $(ECO_VIEWS): THREADS = $(ECO_THREADS)

eco-layout-rfi_band: $(ECO_BAND)/final.odb
eco-gds-rfi_band: $(ECO_BAND)/final.gds
eco-routed-views-rfi_band: $(ECO_VIEWS)
eco-rfi_band: eco-synth-rfi_band eco-layout-rfi_band eco-gds-rfi_band eco-routed-views-rfi_band

# Prove the ECO netlist equal to the patched RTL
eco-equivalence-rfi_band: $(ECO_BAND)/final.odb
	$(EQUIVALENCE) rfi_band $(ECO_BAND)/final.noscan.v $(ECO_BAND)/synth/stages $(ECO_BAND)/equivalence $(ECO_RTL_rfi_band)

.PHONY: eco-equivalence-rfi_band
