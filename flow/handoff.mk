# Hand-off to chip integration

HANDOFF ?= $(BUILD)/handoff
HANDOFF_SIGNOFF_RFI_BAND ?= $(SIGNOFF_OUT)/rfi_band
HANDOFF_SIGNOFF_MORAINE ?= $(SIGNOFF_OUT)/moraine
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
handoff: $(BUILD)/moraine/final.gds $(BUILD)/rfi_band/final.v $(BUILD)/moraine/final.v $(PARTITION_VIEWS) $(TOP_VIEWS)
	sh scripts/handoff_collect.sh $(BUILD) $(HANDOFF) $(HANDOFF_SIGNOFF_RFI_BAND) $(HANDOFF_SIGNOFF_MORAINE)
	$(PYTHON) scripts/handoff_budgets.py --handoff $(HANDOFF) --config rfi_band=signoff/rfi_band.toml \
	    --config moraine=signoff/moraine.toml
	@echo "hand-off: drop and current density at 1.25 times peak"
	$(PYTHON) scripts/ir_em_check.py $(IR_EM_VIEWS) \
	    --level rfi_band:$(HANDOFF_SIGNOFF_RFI_BAND):$(BUILD)/rfi_band/final.def \
	    --level moraine:$(HANDOFF_SIGNOFF_MORAINE):$(BUILD)/moraine/final.def \
	    > $(HANDOFF)/ir_em/ir_em_check.txt 2>&1 || echo "hand-off: the grid check did not pass, see $(HANDOFF)/ir_em/ir_em_check.txt"
	LAYOUT="$(LAYOUT)" $(PYTHON) scripts/handoff_verify.py --handoff $(HANDOFF) --build $(BUILD) \
	    --signoff rfi_band=$(HANDOFF_SIGNOFF_RFI_BAND) --signoff moraine=$(HANDOFF_SIGNOFF_MORAINE)

# Show the read-back failing on a spoiled copy of the hand-off
handoff-selftest:
	LAYOUT="$(LAYOUT)" PYTHON=$(PYTHON) sh scripts/handoff_selftest.sh $(HANDOFF) $(BUILD) \
	    $(HANDOFF_SIGNOFF_RFI_BAND) $(HANDOFF_SIGNOFF_MORAINE)

# Write the integration guide's pin and tap tables from the routed top
integration-tables:
	$(PYTHON) scripts/handoff_tables.py --def $(BUILD)/moraine/final.def --config signoff/moraine.toml \
	    --doc doc/integration.rst
