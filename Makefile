# Moraine-RFI build

include tools/tools.mk

THREADS ?= 4
BUILD ?= build
OPENROAD ?= openroad
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export THREADS PDK_ROOT FLOW_HOME

RTL_SHARED := rtl/moraine_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_rfi_band := $(RTL_SHARED) $(sort $(wildcard rtl/band/*.sv))
RTL_moraine := $(RTL_SHARED) $(sort $(wildcard rtl/band/*.sv)) $(sort $(wildcard rtl/top/*.sv))

FLOW_SHARED := flow/common.tcl
PARTITION_VIEWS := $(BUILD)/rfi_band/rfi_band.lef $(foreach corner,slow typ fast,$(BUILD)/rfi_band/rfi_band_$(corner).lib)

.PHONY: all layout synth floorplan place timing pictures check-floorplan check-floorplan-rfi_band check-floorplan-moraine
.PHONY: check-floorplan-bad equivalence-rfi_band equivalence-moraine early-rfi_band early-moraine clean FORCE
all: layout

# Record the content of a stage's inputs
# The stamp file changes only when some input's content does, so a stage reruns on content, not dates.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# Run a layout stage of a level
# Words: level, script, log.
define layout_stage
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PARTITION_LEF=$(abspath $(BUILD)/rfi_band/rfi_band.lef) \
	    PARTITION_LIB=$(abspath $(BUILD)/rfi_band/rfi_band_slow.lib) \
	    $(LAYOUT) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Stages of one level
# Words: level, extra floorplan inputs.
define level_rules
$(BUILD)/$(1)/stamps/synth: FORCE
	$(call stamp,$(BUILD)/$(1)/stamps/synth,$(RTL_$(1)) constraints/$(1).sdc tools/synth.tcl tools/tools.mk)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth
	@echo "synthesis: $(1)"
	@mkdir -p $(BUILD)/$(1)/synth
	$(SYNTHESIZE) $(1) $(BUILD)/$(1)/synth constraints/$(1).sdc $(RTL_$(1)) > $(BUILD)/$(1)/1_synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; }
	@grep -E "FLOW-040" $(BUILD)/$(1)/1_synth.log || true

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/synth/$(1).v $(2) FORCE
	$(call stamp,$(BUILD)/$(1)/stamps/floorplan,$(BUILD)/$(1)/synth/$(1).v $(FLOW_SHARED) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/outline.txt flow/spare_cells.tcl constraints/$(1).sdc $(2))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	@echo "floorplan: $(1)"
	$(call layout_stage,$(1),flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/2_floorplan.log)

$(BUILD)/$(1)/stamps/scan_swap: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/$(1)/stamps/scan_swap,$(BUILD)/$(1)/2_floorplan.odb $(FLOW_SHARED) flow/scan.tcl flow/$(1)/scan_swap.tcl)

$(BUILD)/$(1)/3_scan_swap.odb: $(BUILD)/$(1)/stamps/scan_swap
	@echo "scan swap: $(1)"
	$(call layout_stage,$(1),flow/$(1)/scan_swap.tcl,$(BUILD)/$(1)/3_scan_swap.log)

$(BUILD)/$(1)/stamps/global_place: $(BUILD)/$(1)/3_scan_swap.odb FORCE
	$(call stamp,$(BUILD)/$(1)/stamps/global_place,$(BUILD)/$(1)/3_scan_swap.odb $(FLOW_SHARED) flow/$(1)/place.tcl constraints/$(1).sdc)

$(BUILD)/$(1)/4_global_place.odb: $(BUILD)/$(1)/stamps/global_place
	@echo "global placement: $(1)"
	$(call layout_stage,$(1),flow/$(1)/place.tcl,$(BUILD)/$(1)/4_global_place.log)

$(BUILD)/$(1)/stamps/scan_stitch: $(BUILD)/$(1)/4_global_place.odb FORCE
	$(call stamp,$(BUILD)/$(1)/stamps/scan_stitch,$(BUILD)/$(1)/4_global_place.odb $(FLOW_SHARED) flow/scan.tcl flow/checks.tcl flow/$(1)/scan_stitch.tcl constraints/$(1).sdc)

$(BUILD)/$(1)/5_scan_stitch.odb: $(BUILD)/$(1)/stamps/scan_stitch
	@echo "scan stitch: $(1)"
	$(call layout_stage,$(1),flow/$(1)/scan_stitch.tcl,$(BUILD)/$(1)/5_scan_stitch.log)

$(BUILD)/$(1)/stamps/detail_place: $(BUILD)/$(1)/5_scan_stitch.odb FORCE
	$(call stamp,$(BUILD)/$(1)/stamps/detail_place,$(BUILD)/$(1)/5_scan_stitch.odb $(FLOW_SHARED) flow/$(1)/detail.tcl constraints/$(1).sdc)

$(BUILD)/$(1)/6_detail_place.odb: $(BUILD)/$(1)/stamps/detail_place
	@echo "detailed placement: $(1)"
	$(call layout_stage,$(1),flow/$(1)/detail.tcl,$(BUILD)/$(1)/6_detail_place.log)

$(BUILD)/$(1)/stamps/timing: $(BUILD)/$(1)/6_detail_place.odb FORCE
	$(call stamp,$(BUILD)/$(1)/stamps/timing,$(BUILD)/$(1)/6_detail_place.odb $(FLOW_SHARED) flow/report_timing.tcl constraints/$(1).sdc)

$(BUILD)/$(1)/timing.txt: $(BUILD)/$(1)/stamps/timing
	@rm -f $$@.new
	for mode in func shift bist; do \
	    SIGNOFF_MODE=$$$$mode STAGE=6_detail_place REPORT=$$@.new \
	    $(call layout_stage,$(1),flow/report_timing.tcl,$(BUILD)/$(1)/timing_$$$$mode.log) || exit 1; \
	done
	@mv $$@.new $$@
	@cat $$@

runs/$(1)_placed.png: $(BUILD)/$(1)/6_detail_place.odb flow/picture.tcl
	LEVEL=$(1) DEF=$(BUILD)/$(1)/6_detail_place.def IMAGE=$$@ PARTITION_LEF=$(abspath $(BUILD)/rfi_band/rfi_band.lef) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
scan-swap-$(1): $(BUILD)/$(1)/3_scan_swap.odb
global-place-$(1): $(BUILD)/$(1)/4_global_place.odb
scan-stitch-$(1): $(BUILD)/$(1)/5_scan_stitch.odb
place-$(1): $(BUILD)/$(1)/6_detail_place.odb
timing-$(1): $(BUILD)/$(1)/timing.txt
picture-$(1): runs/$(1)_placed.png
.PHONY: synth-$(1) floorplan-$(1) scan-swap-$(1) global-place-$(1) scan-stitch-$(1) place-$(1) timing-$(1) picture-$(1)
endef

$(eval $(call level_rules,rfi_band,))
$(eval $(call level_rules,moraine,$(PARTITION_VIEWS)))

# Back end of both levels: clock tree, routing, finish, stream and views
include flow/backend.mk

# Project checks beside sign-off
include scripts/checks.mk
include scripts/size.mk
include flow/handoff.mk

# Functional ECO stages on a release's routed databases, for the next change after a release
include flow/eco_rfi_band.mk
include flow/eco_moraine.mk

# Hand the routed partition's abstract and timing views to the top
$(PARTITION_VIEWS) &: $(ROUTED_VIEWS)
	cp $(ROUTED_VIEWS) $(BUILD)/rfi_band/

views-rfi_band: $(PARTITION_VIEWS)

synth: synth-rfi_band synth-moraine
floorplan: floorplan-rfi_band floorplan-moraine
place: place-rfi_band place-moraine
layout: place
timing: timing-rfi_band timing-moraine
pictures: picture-rfi_band picture-moraine

# Hold the placed levels to the floorplan and scan targets
# CHAIN_STAGE names the database whose chains are traced; CI stops at the stitched one.
CHAIN_STAGE ?= 6_detail_place
define floorplan_check
	LEVEL=$(1) STAGE=$(2) DEF=$(3) PARTITION_LEF=$(abspath $(BUILD)/rfi_band/rfi_band.lef) \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl
endef

check-floorplan-rfi_band: $(BUILD)/rfi_band/$(CHAIN_STAGE).odb
	$(call floorplan_check,rfi_band,floorplan,$(BUILD)/rfi_band/3_scan_swap.def)
	$(call floorplan_check,rfi_band,placed,$(BUILD)/rfi_band/$(CHAIN_STAGE).def)

check-floorplan-moraine: $(BUILD)/moraine/$(CHAIN_STAGE).odb
	$(call floorplan_check,moraine,floorplan,$(BUILD)/moraine/3_scan_swap.def)
	$(call floorplan_check,moraine,placed,$(BUILD)/moraine/$(CHAIN_STAGE).def)

check-floorplan: check-floorplan-rfi_band check-floorplan-moraine

# Show the floorplan check failing on a partition with a flipped macro, no keep-outs, a pin on the
# wrong edge and thin TopMetal1 straps
check-floorplan-bad:
	@echo "floorplan check on tests/cases/floorplan_bad.def, which must fail"
	@if $(call floorplan_check,rfi_band,floorplan,tests/cases/floorplan_bad.def); then \
	    echo "floorplan check passed a bad input"; exit 1; \
	else \
	    echo "floorplan check failed on the bad input, as it must"; \
	fi

# Hold both levels to release 1.0's outline and pins
# The partition's routed abstract and the top's final DEF are compared with the tables that the floorplans
# read, which outline-tables wrote from release 1.0's own views.
check-outline:
	$(PYTHON) scripts/check_outline.py flow/rfi_band/outline.txt $(BUILD)/rfi_band/routed/rfi_band.lef
	$(PYTHON) scripts/check_outline.py flow/moraine/outline.txt $(BUILD)/moraine/final.def

# Show the outline check failing on a top DEF with one port moved
check-outline-bad:
	sh scripts/selftest_check_outline.sh $(BUILD)/moraine/final.def

# Write the outline tables from a build of release 1.0, named by RELEASE_BUILD
outline-tables:
	@test -n "$(RELEASE_BUILD)" || { echo "outline-tables: set RELEASE_BUILD to a build folder of release 1.0"; exit 1; }
	$(PYTHON) scripts/check_outline.py $(RELEASE_BUILD)/rfi_band/routed/rfi_band.lef --write flow/rfi_band/outline.txt \
	    --note "the routed abstract of release 1.0 (commit 55a8c4a, make backend-rfi_band)"
	$(PYTHON) scripts/check_outline.py $(RELEASE_BUILD)/moraine/final.def --write flow/moraine/outline.txt \
	    --note "the final DEF of release 1.0 (commit 55a8c4a, make backend-moraine)"

.PHONY: check-outline check-outline-bad outline-tables

# Prove the stitched netlist equal to the RTL
equivalence-rfi_band: $(BUILD)/rfi_band/5_scan_stitch.odb
	$(EQUIVALENCE) rfi_band $(BUILD)/rfi_band/5_scan_stitch.noscan.v $(BUILD)/rfi_band/synth/stages \
	    $(BUILD)/rfi_band/equivalence $(RTL_rfi_band)

equivalence-moraine: $(BUILD)/moraine/5_scan_stitch.odb
	$(EQUIVALENCE) moraine $(BUILD)/moraine/5_scan_stitch.noscan.v $(BUILD)/moraine/synth/stages \
	    $(BUILD)/moraine/equivalence $(RTL_moraine)

# Judge constraints and taps early
# The partition is judged on its stitched placement, the top on its netlist.
SIGNOFF ?= signoff
early-rfi_band: $(BUILD)/rfi_band/5_scan_stitch.odb
	$(SIGNOFF) run signoff/rfi_band.toml -j $(THREADS) --early $(BUILD)/rfi_band/5_scan_stitch.def

early-moraine: $(BUILD)/moraine/synth/moraine.v
	$(SIGNOFF) run signoff/moraine.toml -j $(THREADS) --early $(BUILD)/moraine/synth/moraine.v

clean:
	rm -rf $(BUILD)/rfi_band $(BUILD)/moraine

FORCE:

# Rebuild both levels to GDS, then run the whole sign-off of each and the project's own checks
# The partition runs first, because the top's levels check reads its verdict.
SIGNOFF_OUT ?= $(BUILD)/signoff
# SIGNOFF_FLAGS = --record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
signoff: backend-rfi_band backend-moraine
	$(SIGNOFF) run signoff/rfi_band.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rfi_band
	$(SIGNOFF) run signoff/moraine.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/moraine
	$(MAKE) checks PARTITION_SIGNOFF=$(SIGNOFF_OUT)/rfi_band TOP_SIGNOFF=$(SIGNOFF_OUT)/moraine

.PHONY: signoff

# Hold both levels to the release bars, each in its own folder
# Both levels run, and the target fails if either does.
release-checks:
	status=0; \
	$(SIGNOFF) run signoff/rfi_band.toml -D build=$(BUILD) -j $(THREADS) --release --out $(SIGNOFF_OUT)/rfi_band-release || status=1; \
	$(SIGNOFF) run signoff/moraine.toml -D build=$(BUILD) -j $(THREADS) --release --out $(SIGNOFF_OUT)/moraine-release || status=1; \
	exit $$status

# Run the kit's extra DRC rules once on the top's GDS
# The top's configuration leaves them out, as a release does above 10,000 cells; this copy differs only in [decks].
drc-extra-moraine:
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/moraine.toml > $(BUILD)/moraine-extra-drc.toml
	grep -q '^extra_rules = true$$' $(BUILD)/moraine-extra-drc.toml
	$(SIGNOFF) run $(BUILD)/moraine-extra-drc.toml -D build=$(BUILD) -j $(THREADS) --only drc --out $(SIGNOFF_OUT)/moraine-extra-drc

.PHONY: release-checks drc-extra-moraine

# Sum the workload power of each level by unit and class
# Reads the per-instance table and the routed netlist of the sign-off runs under SIGNOFF_OUT.
power-breakdown:
	for level in rfi_band moraine; do \
	    $(PYTHON) scripts/power_breakdown.py --level $$level --table $(SIGNOFF_OUT)/$$level/power/instances.tsv \
	        --netlist $(SIGNOFF_OUT)/$$level/layout/final.v --csv $(SIGNOFF_OUT)/$$level/power_breakdown.csv || exit 1; \
	done

.PHONY: power-breakdown
