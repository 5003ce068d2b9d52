# Netlist scan shift and four-state reset checks

VERIFY_DIR ?= $(BUILD)/verify
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_UDP := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_PADS := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
KIT_SRAM := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CELLS := $(VERIFY_DIR)/sg13g2_stdcell_sim.v

SCAN_ODB ?= $(BUILD)/flow/4_place.odb
SCAN_REPORT ?= $(BUILD)/flow/reports/scan_chains.txt
SCAN_DIR = $(VERIFY_DIR)/scan/$(basename $(notdir $(SCAN_ODB)))

.PHONY: verify scan-chains scan-shift scan-shift-final xprop

verify: scan-shift xprop

# Copy the kit's cell models with the changes Icarus needs
$(SIM_CELLS): scripts/scan_models.py $(KIT_CELLS)
	@mkdir -p $(@D)
	python3 scripts/scan_models.py $(KIT_CELLS) $@

# Write the netlist and trace its chains
scan-chains:
	@mkdir -p $(SCAN_DIR)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_DIR)/netlist.v openroad -no_init -exit -threads 1 scripts/scan_netlist.tcl
	set -o pipefail; python3 scripts/scan_chains.py $(SCAN_DIR)/netlist.v --report $(SCAN_REPORT) \
	  --models $(KIT_CELLS) $(KIT_PADS) $(firstword $(KIT_SRAM)) --out $(SCAN_DIR)/lengths.args --resets $(SCAN_DIR)/scan_resets.svh \
	  2>&1 | tee $(SCAN_DIR)/chains.log

# Shift patterns through every chain of the netlist
scan-shift: scan-chains $(SIM_CELLS)
	@echo "scan shift: building the bench on $(SCAN_DIR)/netlist.v"
	iverilog -g2012 -DFUNCTIONAL -I $(SCAN_DIR) -s scan_shift_tb -o $(SCAN_DIR)/scan_shift.vvp tb/scan/scan_shift_tb.sv \
	  $(SCAN_DIR)/netlist.v $(KIT_UDP) $(SIM_CELLS) $(KIT_PADS) $(KIT_SRAM) > $(SCAN_DIR)/build.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/build.log; echo "SCAN SHIFT FAIL build"; exit 1; }
	set -o pipefail; vvp -n $(SCAN_DIR)/scan_shift.vvp $$(cat $(SCAN_DIR)/lengths.args) 2>&1 | tee $(SCAN_DIR)/shift.log
	@test "$$(grep -E '^SCAN SHIFT (PASS|FAIL)' $(SCAN_DIR)/shift.log | tail -1)" = "SCAN SHIFT PASS"

# Repeat on the routed database
scan-shift-final:
	$(MAKE) scan-shift SCAN_ODB=$(BUILD)/flow/6_final.odb

# Reset the RTL from unknown and check that no output stays unknown
XPROP_DIR = $(VERIFY_DIR)/xprop
XPROP_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
XPROP_RTL = $(filter-out rtl/corr_lane.sv,$(sort $(wildcard rtl/*.sv)))

xprop: $(SIM_CELLS)
	@mkdir -p $(XPROP_DIR)
	python3 scripts/xprop_lanes.py --liberty $(XPROP_LIBERTY) --out $(XPROP_DIR)/corr_lane.v
	iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o $(XPROP_DIR)/xprop.vvp tb/xprop/xprop_tb.sv $(XPROP_RTL) \
	  $(XPROP_DIR)/corr_lane.v $(KIT_UDP) $(SIM_CELLS) $(KIT_PADS) $(KIT_SRAM) > $(XPROP_DIR)/build.log 2>&1 \
	  || { tail -20 $(XPROP_DIR)/build.log; echo "XPROP FAIL build"; exit 1; }
	set -o pipefail; vvp -n $(XPROP_DIR)/xprop.vvp 2>&1 | tee $(XPROP_DIR)/xprop.log
	@test "$$(grep -E '^XPROP (PASS|FAIL)' $(XPROP_DIR)/xprop.log | tail -1)" = "XPROP PASS"
