# Project checks beside sign-off: scan shift, reset from X, BIST, flat timing, IR drop and current density

CHECKS ?= $(BUILD)/checks
PYTHON ?= python3
PARTITION_FINAL ?= $(BUILD)/rfi_band/final.v
TOP_FINAL ?= $(BUILD)/moraine/final.v
PARTITION_SIGNOFF ?= $(SIGNOFF_OUT)/rfi_band
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/moraine
PARTITION_DEF ?= $(BUILD)/rfi_band/final.def
TOP_DEF ?= $(BUILD)/moraine/final.def
PARTITION_ABSTRACT ?= $(BUILD)/rfi_band/rfi_band.lef
PARTITION_CHAIN_LOG ?= $(BUILD)/rfi_band/5_scan_stitch.log
TOP_CHAIN_LOG ?= $(BUILD)/moraine/5_scan_stitch.log

# Physical views of the grid check: every cell and macro pin on a supply net is part of the grid
IR_EM_VIEWS = --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    --lef $(PARTITION_ABSTRACT)

.PHONY: checks check-scan check-scan-rfi_band check-scan-moraine check-xprop check-xprop-rfi_band check-xprop-moraine
.PHONY: check-bist check-flat-timing check-ir-em checks-selftest

# Shift a pattern through every chain
check-scan-rfi_band:
	SIMULATOR="$(SIMULATOR)" $(PYTHON) scripts/scan_shift_sim.py --netlist $(PARTITION_FINAL) --top rfi_band \
	    --chain-log $(PARTITION_CHAIN_LOG) --work $(CHECKS)/scan_rfi_band

check-scan-moraine:
	SIMULATOR="$(SIMULATOR)" $(PYTHON) scripts/scan_shift_sim.py --netlist $(TOP_FINAL) --top moraine \
	    --partition $(PARTITION_FINAL) --chain-log $(TOP_CHAIN_LOG) --work $(CHECKS)/scan_moraine

check-scan: check-scan-rfi_band check-scan-moraine

# Reset from an unknown start and watch the control outputs
check-xprop-rfi_band:
	SIMULATOR="$(SIMULATOR)" $(PYTHON) scripts/xprop_sim.py --netlist $(PARTITION_FINAL) --top rfi_band \
	    --work $(CHECKS)/xprop_rfi_band

check-xprop-moraine:
	SIMULATOR="$(SIMULATOR)" $(PYTHON) scripts/xprop_sim.py --netlist $(TOP_FINAL) --top moraine \
	    --partition $(PARTITION_FINAL) --work $(CHECKS)/xprop_moraine

check-xprop: check-xprop-rfi_band check-xprop-moraine

# Run memory BIST on both levels' final netlists, clean and with a fault in each macro
check-bist:
	SIMULATOR="$(SIMULATOR)" $(PYTHON) scripts/bist_netlist_sim.py --top-netlist $(TOP_FINAL) \
	    --partition-netlist $(PARTITION_FINAL) --work $(CHECKS)/bist

# Time the whole chip flat, one corner and mode a session
# Setup is judged at the slow corner and hold at the fast one; every session runs before the verdict.
check-flat-timing:
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/flat/summary.txt
	@status=0; \
	for corner in slow fast; do \
	    spef=$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ); \
	    for mode in func shift bist; do \
	        echo "flat timing: $$mode at the $$corner corner"; \
	        CORNER=$$corner SIGNOFF_MODE=$$mode TOP_NETLIST=$(TOP_FINAL) PARTITION_NETLIST=$(PARTITION_FINAL) \
	        TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$spef.spef PARTITION_SPEF=$(PARTITION_SIGNOFF)/parasitics/$$spef.spef \
	        REPORT=$(CHECKS)/flat/summary.txt \
	            $(LAYOUT) scripts/flat_timing.tcl > $(CHECKS)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	        grep -E "^flat timing: (moraine|FAIL|PASS)" $(CHECKS)/flat/$${mode}_$$corner.log; \
	    done; \
	done; \
	exit $$status

# Add the levels' drops and hold every supply segment to its current limit
check-ir-em:
	$(PYTHON) scripts/ir_em_check.py $(IR_EM_VIEWS) \
	    --level rfi_band:$(PARTITION_SIGNOFF):$(PARTITION_DEF) --level moraine:$(TOP_SIGNOFF):$(TOP_DEF)

# The floorplan and scan targets of both placed levels, as CI holds the partition's stitched stage to them
checks: check-scan check-xprop check-bist check-flat-timing check-ir-em check-floorplan

# Show each check failing on its bad input
checks-selftest:
	SIMULATOR="$(SIMULATOR)" sh scripts/selftest_scan_shift_sim.sh $(PARTITION_FINAL)
	SIMULATOR="$(SIMULATOR)" sh scripts/selftest_xprop_sim.sh $(PARTITION_FINAL)
	SIMULATOR="$(SIMULATOR)" sh scripts/selftest_bist_netlist_sim.sh $(PARTITION_FINAL)
	LAYOUT="$(LAYOUT)" BUILD=$(BUILD) TOP_SPEF_DIR=$(TOP_SIGNOFF) PARTITION_SPEF_DIR=$(PARTITION_SIGNOFF) \
	    sh scripts/selftest_flat_timing.sh
	sh scripts/selftest_ir_em_check.sh
	$(MAKE) check-floorplan-bad
