# Top ECO: the released top on the ECO'd partition
# These stages start from a release's routed databases and apply the patches in eco/. Release 1.1's patch was
# rolled into the sources for release 2.0, so eco/ holds none; a configuration for the ECO'd levels is
# written with the next change.

ECO ?= $(BUILD)/eco
ECO_TOP := $(ECO)/moraine
ECO_PARTITION := $(ECO)/rfi_band
RELEASE_TOP := $(BUILD)/moraine
ECO_ROUTED_VIEWS := $(ECO_PARTITION)/routed/rfi_band.lef $(foreach corner,slow typ fast,$(ECO_PARTITION)/routed/rfi_band_$(corner).lib)
ECO_PARTITION_VIEWS := $(ECO_PARTITION)/rfi_band.lef $(foreach corner,slow typ fast,$(ECO_PARTITION)/rfi_band_$(corner).lib)
ECO_TOP_VIEWS := $(ECO_TOP)/views/moraine.lef $(foreach corner,slow typ fast,$(ECO_TOP)/views/moraine_$(corner).lib)
ECO_TOP_LEFS := $(filter-out $(BUILD)/rfi_band/routed/rfi_band.lef,$(TOP_LEFS)) $(ECO_PARTITION)/rfi_band.lef

ECO_DESIGNS := $(ECO)/designs/rfi_band.json $(ECO)/designs/moraine.json
ECO_RTL_moraine = $(ECO)/src/rtl/moraine_pkg.sv $(sort $(wildcard $(ECO)/src/rtl/lib/*.sv)) \
    $(sort $(wildcard $(ECO)/src/rtl/band/*.sv)) $(sort $(wildcard $(ECO)/src/rtl/top/*.sv))

# Bench runs to add to both design descriptions, unless the patched copy lists them already
# The bench patch puts test=overload in the place of test=late, so release 1.1 adds none here.
ECO_BENCH_RUNS ?=

# Set to always to repair the top even where it meets timing on the ECO'd partition
ECO_TOP_REPAIR ?= on-miss

.PHONY: eco-designs eco-start eco-synth-moraine eco-views-rfi_band eco-timing-moraine eco-layout-moraine eco-gds-moraine eco-moraine
.PHONY: eco-timing-release-moraine eco-changes-moraine eco-patch-moraine
.PHONY: eco-views-moraine eco

# Run a layout session of the top on the ECO'd partition's views
# Words: build folder, script, log.
define eco_top_stage
	LEVEL=moraine BUILD_DIR=$(1) PARTITION_LEF=$(abspath $(ECO_PARTITION)/rfi_band.lef) \
	    PARTITION_LIB=$(abspath $(ECO_PARTITION)/rfi_band_slow.lib) \
	    $(LAYOUT) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Write the design descriptions of the patched sources
# Sign-off resolves every path of a design description from the project's root, not from the file's own folder,
# so each source that the patches may touch is named by its path in the patched copy.
define ECO_DESIGN_SCRIPT
import json, os, sys
source, target, prefix = sys.argv[1:4]
runs = sys.argv[4:]
with open(source) as stream:
    design = json.load(stream)

def patched(path):
    if path.split("/")[0] not in ("rtl", "tb", "model", "doc"):
        return path
    copy = os.path.join(prefix, path)
    if not os.path.exists(copy):
        sys.exit(f"eco designs: {path} has no patched copy under {prefix}")
    return copy

for part in (design, design.get("bench") or {}):
    for key in ("files", "inc", "data", "verilog"):
        if part.get(key):
            part[key] = [patched(path) for path in part[key]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = patched(design[key])
plusargs = design["bench"]["plusargs"]
for run in runs:
    if run not in plusargs:
        plusargs.append(run)
        print(f"eco designs: {design['top']} bench run {run} added")
print(f"eco designs: {target}, {len(plusargs)} bench runs")
with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
endef
export ECO_DESIGN_SCRIPT

$(ECO)/stamps/designs: $(ECO)/src/patches.txt FORCE
	$(call stamp,$(ECO)/stamps/designs,$(ECO)/src/patches.txt $(ECO)/src/designs/rfi_band.json $(ECO)/src/designs/moraine.json flow/eco_moraine.mk)

$(ECO_DESIGNS) &: $(ECO)/stamps/designs
	@mkdir -p $(ECO)/designs
	for level in rfi_band moraine; do \
	    $(PYTHON_EXE) -c "$$ECO_DESIGN_SCRIPT" $(ECO)/src/designs/$$level.json $(ECO)/designs/$$level.json \
	        $(ECO)/src $(ECO_BENCH_RUNS) || exit 1; \
	done

eco-designs: $(ECO_DESIGNS)

# Link the released layouts that the ECO is judged against
# The hand-off read-back finds a layout among a run's inputs by the end of its path, so the released DEFs
# are linked under names that no ECO layout ends with.
# They are linked on every call and never named as prerequisites, which would let make rebuild a release.
$(ECO)/start/%.def: FORCE
	@mkdir -p $(ECO)/start
	@test -f $(BUILD)/$*/final.def || { echo "eco start: no released layout $(BUILD)/$*/final.def"; exit 1; }
	ln -sfn $(abspath $(BUILD)/$*/final.def) $@

eco-start: $(ECO)/start/rfi_band.def $(ECO)/start/moraine.def

# Synthesize the top from the patched RTL
# The partition is a box there, so this netlist should equal the released one. The top's equivalence check
# proves the layout against it.
$(ECO_TOP)/stamps/synth: $(ECO)/src/patches.txt FORCE
	$(call stamp,$(ECO_TOP)/stamps/synth,$(ECO_RTL_moraine) constraints/moraine.sdc tools/synth.tcl tools/tools.mk)

$(ECO_TOP)/synth/moraine.v: $(ECO_TOP)/stamps/synth
	@echo "eco synthesis: moraine"
	@mkdir -p $(ECO_TOP)/synth
	$(SYNTHESIZE) moraine $(ECO_TOP)/synth constraints/moraine.sdc $(ECO_RTL_moraine) > $(ECO_TOP)/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/1_synth.log; exit 1; }
	@if cmp -s $@ $(RELEASE_TOP)/synth/moraine.v; then echo "eco synthesis: moraine equals the release's netlist"; \
	else echo "eco synthesis: moraine differs from the release's netlist"; fi

eco-synth-moraine: $(ECO_TOP)/synth/moraine.v

# Hand the ECO'd partition's views to the top
# The top's database keeps the released abstract over any LEF read before it, so the ECO'd abstract must
# match it in size, pins, pin shapes and obstructions. Only the antenna areas, which follow the partition's
# inner wiring, may differ.
$(ECO_PARTITION_VIEWS) &: $(ECO_ROUTED_VIEWS)
	@echo "eco views: rfi_band for the top"
	@mkdir -p $(ECO_PARTITION)/abstract
	sed -e '/^#/d' -e '/ANTENNA/d' $(BUILD)/rfi_band/routed/rfi_band.lef > $(ECO_PARTITION)/abstract/released.txt
	sed -e '/^#/d' -e '/ANTENNA/d' $(ECO_PARTITION)/routed/rfi_band.lef > $(ECO_PARTITION)/abstract/eco.txt
	diff $(ECO_PARTITION)/abstract/released.txt $(ECO_PARTITION)/abstract/eco.txt > $(ECO_PARTITION)/abstract/diff.txt \
	    || { head -20 $(ECO_PARTITION)/abstract/diff.txt; echo "eco views: the ECO'd abstract differs from the released one"; exit 1; }
	cp $(ECO_ROUTED_VIEWS) $(ECO_PARTITION)/

eco-views-rfi_band: $(ECO_PARTITION_VIEWS)

# Time a top database on the ECO'd partition, one corner and mode a session
# Words: folder holding final.odb and views/moraine.spef, report, log prefix.
define eco_top_timing
	@rm -f $(2).new
	for corner in slow typ fast; do \
	    for mode in func shift bist; do \
	        ECO_STEP=time CORNER=$$corner SIGNOFF_MODE=$$mode START_DB=$(1)/final.odb \
	        TOP_SPEF=$(1)/views/moraine.spef REPORT=$(2).new \
	        $(call eco_top_stage,$(ECO_TOP),flow/moraine/eco.tcl,$(3)_$${mode}_$$corner.log); \
	    done; \
	done
	@mv $(2).new $(2)
	@cat $(2)
endef

# Time the released top on the ECO'd partition, before the top's own change
# The released database is extracted once through a link, so that the release folder is only read.
$(ECO_TOP)/stamps/timing_release: $(ECO_PARTITION_VIEWS) FORCE
	$(call stamp,$(ECO_TOP)/stamps/timing_release,$(RELEASE_TOP)/final.odb $(ECO_PARTITION_VIEWS) $(TOP_BACKEND_SHARED) flow/moraine/extract.tcl flow/moraine/eco.tcl)

$(ECO_TOP)/timing_release.txt: $(ECO_TOP)/stamps/timing_release
	@echo "eco timing: released moraine on the ECO'd partition"
	@mkdir -p $(ECO_TOP)/start
	ln -sf $(abspath $(RELEASE_TOP)/final.odb) $(ECO_TOP)/start/final.odb
	$(call eco_top_stage,$(ECO_TOP)/start,flow/moraine/extract.tcl,$(ECO_TOP)/extract_start.log)
	$(call eco_top_timing,$(ECO_TOP)/start,$@,$(ECO_TOP)/start/timing)

eco-timing-release-moraine: $(ECO_TOP)/timing_release.txt

# Find the top's changed registers and write the patch
# The release's files are read only, so they are stamped by content and never named as prerequisites,
# which would let make rebuild them. The partition is a box in both netlists, compared at its pins.
ECO_TOP_RELEASE_INPUTS := $(RELEASE_TOP)/final.odb $(RELEASE_TOP)/final.def $(RELEASE_TOP)/final.v $(RELEASE_TOP)/synth/moraine.v
ECO_TOP_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_TOP_MACRO_LEFS := $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(ECO_PARTITION)/rfi_band.lef
ECO_TOP_PATCHED := $(ECO_TOP)/patched

$(ECO_TOP)/stamps/patch: $(ECO_TOP)/synth/moraine.v $(ECO_PARTITION_VIEWS) FORCE
	$(call stamp,$(ECO_TOP)/stamps/patch,$(ECO_TOP_RELEASE_INPUTS) $(ECO_TOP)/synth/moraine.v $(ECO_PARTITION_VIEWS) \
	    $(TOP_BACKEND_SHARED) scripts/eco_changes.py flow/moraine/eco_patch.tcl)

$(ECO_TOP)/eco_patch.tcl $(ECO_TOP)/eco_changes.txt &: $(ECO_TOP)/stamps/patch
	@echo "eco changes: moraine"
	@mkdir -p $(ECO_TOP)/changes
	TMPDIR=/tmp $(PYTHON_EXE) scripts/eco_changes.py --release $(RELEASE_TOP)/synth/moraine.v --patched $(ECO_TOP)/synth/moraine.v \
	    --routed $(RELEASE_TOP)/final.v --liberty $(ECO_TOP_LIBERTY) $(addprefix --lef ,$(ECO_TOP_MACRO_LEFS)) \
	    --report $(ECO_TOP)/eco_changes.txt --patch $(ECO_TOP)/eco_patch.tcl --work $(ECO_TOP)/changes \
	    > $(ECO_TOP)/eco_changes.log 2>&1 || { tail -20 $(ECO_TOP)/eco_changes.log; exit 1; }
	@tail -1 $(ECO_TOP)/eco_changes.log

eco-changes-moraine: $(ECO_TOP)/eco_patch.tcl

# Apply the patch to the released routed top
# New registers become scan flops inside the top's own chains, every release cell stays locked while new
# cells are placed, and only nets whose pins changed lose their wires. Timing is repaired on the ECO'd
# partition's slow and fast views in the same session.
$(ECO_TOP_PATCHED)/final.odb $(ECO_TOP_PATCHED)/final.def $(ECO_TOP_PATCHED)/final.v $(ECO_TOP_PATCHED)/eco_scan_stitch.log &: $(ECO_TOP)/eco_patch.tcl
	@echo "eco layout: moraine"
	@mkdir -p $(ECO_TOP_PATCHED)
	RELEASE_DB=$(RELEASE_TOP)/final.odb ECO_PATCH=$(ECO_TOP)/eco_patch.tcl \
	    $(call eco_top_stage,$(ECO_TOP_PATCHED),flow/moraine/eco_patch.tcl,$(ECO_TOP_PATCHED)/eco.log)
	@grep -E "^eco: .*(created|swept|wires|added)|^scan stitch" $(ECO_TOP_PATCHED)/eco.log

eco-patch-moraine: $(ECO_TOP_PATCHED)/final.odb

# Time the patched top on the ECO'd partition, one corner and mode a session
$(ECO_TOP)/timing.txt: $(ECO_TOP_PATCHED)/final.odb
	@echo "eco timing: patched moraine on the ECO'd partition"
	$(call eco_top_stage,$(ECO_TOP_PATCHED),flow/moraine/extract.tcl,$(ECO_TOP_PATCHED)/extract.log)
	$(call eco_top_timing,$(ECO_TOP_PATCHED),$@,$(ECO_TOP_PATCHED)/timing)

eco-timing-moraine: $(ECO_TOP)/timing.txt

# Keep the patched top, or repair it again where timing missed in some mode or corner
$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v &: $(ECO_TOP)/timing.txt
	@rm -f $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v
	@if [ "$(ECO_TOP_REPAIR)" = always ] || grep -q "missed$$" $(ECO_TOP)/timing.txt; then \
	    echo "eco: repairing the patched top, its cells locked"; \
	    ECO_STEP=repair START_DB=$(ECO_TOP_PATCHED)/final.odb TOP_SPEF=$(ECO_TOP_PATCHED)/views/moraine.spef \
	    $(call eco_top_stage,$(ECO_TOP),flow/moraine/eco.tcl,$(ECO_TOP)/eco_repair.log); \
	else \
	    echo "eco: timing met in every mode and corner, the patched top is final"; \
	    cp $(ECO_TOP_PATCHED)/final.odb $(ECO_TOP_PATCHED)/final.def $(ECO_TOP_PATCHED)/final.v $(ECO_TOP)/; \
	fi

# Report what the ECO changed against the release, with timing before and after
$(ECO_TOP)/eco_report.txt: $(ECO_TOP)/final.def $(ECO_TOP)/timing_release.txt $(ECO_TOP)/eco_changes.txt
	$(PYTHON_EXE) scripts/eco_report.py --release $(RELEASE_TOP)/final.def --eco $(ECO_TOP)/final.def \
	    --changes $(ECO_TOP)/eco_changes.txt --edits $(ECO_TOP_PATCHED)/eco_edits.txt --log $(ECO_TOP_PATCHED)/eco.log \
	    --out $(ECO_TOP)/eco_layout.txt
	{ echo "Top ECO on the ECO'd partition"; echo; \
	  echo "Timing of the released top on the ECO'd partition"; cat $(ECO_TOP)/timing_release.txt; echo; \
	  echo "Timing of the ECO'd top"; cat $(ECO_TOP)/timing.txt; echo; \
	  if [ -f $(ECO_TOP)/eco_repair.log ] && [ $(ECO_TOP)/eco_repair.log -nt $(ECO_TOP)/timing.txt ]; then \
	      echo "A second repair ran on the patched top; see eco_repair.log"; echo; fi; \
	  echo "Top's chains after the ECO"; cat $(ECO_TOP_PATCHED)/eco_scan_stitch.log; echo; \
	  cat $(ECO_TOP)/eco_layout.txt; } > $@
	{ echo "# [frozen] except of signoff/moraine_eco.toml for this ECO: removed release cells and added registers"; \
	  awk '/^cells removed \(/ {keep = 1; next} /^$$/ {keep = 0} keep {print $$1}' $(ECO_TOP)/eco_layout.txt; \
	  awk '$$1 == "register" {print $$2}' $(ECO_TOP_PATCHED)/eco_edits.txt; } > $(ECO_TOP)/frozen_except.txt
	@head -30 $@
	@echo "eco: $$(($$(wc -l < $(ECO_TOP)/frozen_except.txt) - 1)) names for [frozen] except in $(ECO_TOP)/frozen_except.txt"

eco-layout-moraine: $(ECO_TOP)/eco_report.txt

# Stream the top with the ECO'd partition's stream
$(ECO_TOP)/stamps/gds: $(ECO_TOP)/final.def $(ECO_PARTITION)/final.gds $(ECO_PARTITION_VIEWS) FORCE
	$(call stamp,$(ECO_TOP)/stamps/gds,$(ECO_TOP)/final.def $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/rfi_band.lef flow/gds_merge_top.py)

$(ECO_TOP)/final.gds: $(ECO_TOP)/stamps/gds
	@echo "eco stream: moraine"
	$(PYTHON_EXE) flow/gds_merge_top.py --def $(ECO_TOP)/final.def --top moraine \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(addprefix --lef ,$(ECO_TOP_LEFS)) \
	    $(addprefix --gds ,$(TOP_GDS)) --block rfi_band=$(ECO_PARTITION)/final.gds --out $@ \
	    > $(ECO_TOP)/11_gds.log 2>&1 || { tail -20 $(ECO_TOP)/11_gds.log; exit 1; }

eco-gds-moraine: $(ECO_TOP)/final.gds
eco-moraine: eco-layout-moraine eco-gds-moraine eco-views-moraine

# Extract the ECO'd top and write its views for the hand-off, one corner a session
$(ECO_TOP)/stamps/views: $(ECO_TOP)/final.odb $(ECO_PARTITION_VIEWS) FORCE
	$(call stamp,$(ECO_TOP)/stamps/views,$(ECO_TOP)/final.odb $(ECO_PARTITION_VIEWS) $(FLOW_SHARED) constraints/moraine.sdc flow/moraine/extract.tcl flow/moraine/views.tcl)

$(ECO_TOP_VIEWS) $(ECO_TOP)/views/moraine.spef &: $(ECO_TOP)/stamps/views
	@echo "eco views: moraine"
	@mkdir -p $(ECO_TOP)/views
	$(call eco_top_stage,$(ECO_TOP),flow/moraine/extract.tcl,$(ECO_TOP)/views/extract.log)
	for corner in slow typ fast; do \
	    CORNER=$$corner $(call eco_top_stage,$(ECO_TOP),flow/moraine/views.tcl,$(ECO_TOP)/views/views_$$corner.log); \
	done

eco-views-moraine: $(ECO_TOP_VIEWS)

eco: eco-rfi_band eco-moraine eco-designs eco-start eco-synth-moraine
