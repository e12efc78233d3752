# Hand-off to chip integration

HANDOFF ?= $(BUILD)/handoff
HANDOFF_SIGNOFF_RFI_BAND ?= $(SIGNOFF_OUT)/rfi_band
HANDOFF_SIGNOFF_MORAINE ?= $(SIGNOFF_OUT)/moraine

# Layouts and configurations of the hand-off, release 1.0's unless a later release names its own
# HANDOFF_BUILD is laid out as a build folder: each level's final files, the partition's views beside its
# layout and the top's views under views/.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_CONFIG_RFI_BAND ?= signoff/rfi_band.toml
HANDOFF_CONFIG_MORAINE ?= signoff/moraine.toml
HANDOFF_PARTITION_VIEWS := $(HANDOFF_BUILD)/rfi_band/rfi_band.lef $(foreach corner,slow typ fast,$(HANDOFF_BUILD)/rfi_band/rfi_band_$(corner).lib)
HANDOFF_TOP_VIEWS := $(HANDOFF_BUILD)/moraine/views/moraine.lef $(foreach corner,slow typ fast,$(HANDOFF_BUILD)/moraine/views/moraine_$(corner).lib)
TOP_VIEWS := $(BUILD)/moraine/views/moraine.lef $(foreach corner,slow typ fast,$(BUILD)/moraine/views/moraine_$(corner).lib)

.PHONY: views-moraine handoff handoff-selftest integration-tables

# Extract the routed top and write its views, one corner a session
# Each corner reads the partition's view of that corner, as the top's sign-off does.
$(BUILD)/moraine/stamps/views: $(BUILD)/moraine/final.odb $(ROUTED_VIEWS) FORCE
	$(call stamp,$(BUILD)/moraine/stamps/views,$(BUILD)/moraine/final.odb $(ROUTED_VIEWS) $(FLOW_SHARED) constraints/moraine.sdc flow/moraine/extract.tcl flow/moraine/views.tcl)

$(TOP_VIEWS) $(BUILD)/moraine/views/moraine.spef &: $(BUILD)/moraine/stamps/views
	@echo "views: moraine"
	@mkdir -p $(BUILD)/moraine/views
	$(call top_stage,flow/moraine/extract.tcl,$(BUILD)/moraine/views/extract.log)
	for corner in slow typ fast; do \
	    CORNER=$$corner LEVEL=moraine BUILD_DIR=$(BUILD)/moraine \
	    PARTITION_LEF=$(abspath $(BUILD)/rfi_band/routed/rfi_band.lef) \
	    PARTITION_LIB=$(abspath $(BUILD)/rfi_band/routed/rfi_band_slow.lib) \
	        $(LAYOUT) flow/moraine/views.tcl > $(BUILD)/moraine/views/views_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/moraine/views/views_$$corner.log; exit 1; }; \
	done

views-moraine: $(TOP_VIEWS)

# Collect the hand-off after sign-off and read every view back
# The grid check's verdict is judged by the read-back, so that its report is kept whatever it says.
handoff: PARTITION_ABSTRACT = $(HANDOFF_BUILD)/rfi_band/rfi_band.lef
handoff: $(HANDOFF_BUILD)/moraine/final.gds $(HANDOFF_BUILD)/rfi_band/final.v $(HANDOFF_BUILD)/moraine/final.v \
    $(HANDOFF_PARTITION_VIEWS) $(HANDOFF_TOP_VIEWS)
	sh scripts/handoff_collect.sh $(HANDOFF_BUILD) $(HANDOFF) $(HANDOFF_SIGNOFF_RFI_BAND) $(HANDOFF_SIGNOFF_MORAINE)
	$(PYTHON) scripts/handoff_budgets.py --handoff $(HANDOFF) --config rfi_band=$(HANDOFF_CONFIG_RFI_BAND) \
	    --config moraine=$(HANDOFF_CONFIG_MORAINE)
	@echo "hand-off: drop and current density at 1.25 times peak"
	$(PYTHON) scripts/ir_em_check.py $(IR_EM_VIEWS) \
	    --level rfi_band:$(HANDOFF_SIGNOFF_RFI_BAND):$(HANDOFF_BUILD)/rfi_band/final.def \
	    --level moraine:$(HANDOFF_SIGNOFF_MORAINE):$(HANDOFF_BUILD)/moraine/final.def \
	    > $(HANDOFF)/ir_em/ir_em_check.txt 2>&1 || echo "hand-off: the grid check did not pass, see $(HANDOFF)/ir_em/ir_em_check.txt"
	LAYOUT="$(LAYOUT)" $(PYTHON) scripts/handoff_verify.py --handoff $(HANDOFF) --build $(HANDOFF_BUILD) \
	    --signoff rfi_band=$(HANDOFF_SIGNOFF_RFI_BAND) --signoff moraine=$(HANDOFF_SIGNOFF_MORAINE)

# Show the read-back failing on a spoiled copy of the hand-off
handoff-selftest:
	LAYOUT="$(LAYOUT)" PYTHON=$(PYTHON) sh scripts/handoff_selftest.sh $(HANDOFF) $(BUILD) \
	    $(HANDOFF_SIGNOFF_RFI_BAND) $(HANDOFF_SIGNOFF_MORAINE)

# Write the integration guide's pin and tap tables from the routed top
integration-tables:
	$(PYTHON) scripts/handoff_tables.py --def $(BUILD)/moraine/final.def --config signoff/moraine.toml \
	    --doc doc/integration.rst
