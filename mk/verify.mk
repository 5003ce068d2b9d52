# Netlist scan shift and four-state reset checks

VERIFY_DIR ?= $(BUILD)/verify
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_UDP := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_PADS := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
KIT_SRAM := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CELLS := $(VERIFY_DIR)/sg13g2_stdcell_sim.v

SCAN_ODB ?= $(FLOW_DIR)/4_place.odb
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.txt
SCAN_DIR = $(VERIFY_DIR)/scan/$(basename $(notdir $(SCAN_ODB)))

.PHONY: verify verify-faults scan-chains scan-shift scan-shift-final xprop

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
	$(MAKE) scan-shift SCAN_ODB=$(FLOW_DIR)/6_final.odb

# Reset the RTL from unknown and check that no output stays unknown
XPROP_DIR = $(VERIFY_DIR)/xprop
XPROP_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
XPROP_RTL = $(filter-out rtl/corr_lane.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_RUN_NS ?= 2300000

xprop: $(SIM_CELLS)
	@mkdir -p $(XPROP_DIR)
	@iverilog -g2012 -DFUNCTIONAL -s kankan_corr -o $(XPROP_DIR)/as_written.vvp $(sort $(wildcard rtl/*.sv)) \
	  $(KIT_UDP) $(SIM_CELLS) $(KIT_PADS) $(KIT_SRAM) > $(XPROP_DIR)/as_written.log 2>&1; \
	  echo "xprop: Icarus rejects $$(grep ': error:' $(XPROP_DIR)/as_written.log | cut -d: -f1,2 | sort -u | wc -l) lines" \
	    "of the RTL as written: $$(grep ': error:' $(XPROP_DIR)/as_written.log | cut -d: -f1,2 | sort -u | tr '\n' ' ')"
	python3 scripts/xprop_lanes.py --liberty $(XPROP_LIBERTY) --out $(XPROP_DIR)/corr_lane.v
	iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o $(XPROP_DIR)/xprop.vvp tb/xprop/xprop_tb.sv $(XPROP_RTL) \
	  $(XPROP_DIR)/corr_lane.v $(KIT_UDP) $(SIM_CELLS) $(KIT_PADS) $(KIT_SRAM) > $(XPROP_DIR)/build.log 2>&1 \
	  || { tail -20 $(XPROP_DIR)/build.log; echo "XPROP FAIL build"; exit 1; }
	set -o pipefail; vvp -n $(XPROP_DIR)/xprop.vvp +run_ns=$(XPROP_RUN_NS) 2>&1 | tee $(XPROP_DIR)/xprop.log
	@test "$$(grep -E '^XPROP (PASS|FAIL)' $(XPROP_DIR)/xprop.log | tail -1)" = "XPROP PASS"

# Plant each fault and see the named step fail for the stated reason
# Each entry is fault:step:reason, with a + for each space of the reason,
# which the step's log must contain. A chains step traces the planted
# netlist and report, a shift step runs the bench on the planted netlist with
# the lengths and clears of the good one, and xprop runs the reset bench on
# RTL whose time counter has lost its reset.
VERIFY_FAULTS := \
	chain_skip:chains:has+2+successors \
	chain_skip:shift:chain+1+before+edge \
	chain_cut:chains:chains+not+within+10% \
	sync_end:chains:chain+0+ends+on+the+synchronizer+first+stage \
	report_swap:chains:chain+0+differs+from+the+report \
	clear_from_flop:shift:flip-flop+clears+not+high \
	lost_reset:xprop:pps_out+is+x
FAULT_DIR = $(VERIFY_DIR)/faults

verify-faults: scan-chains $(SIM_CELLS)
	@mkdir -p $(FAULT_DIR)
	@missed=0; \
	for entry in $(VERIFY_FAULTS); do \
	  IFS=: read fault step reason <<< "$$entry"; \
	  reason=$${reason//+/ }; \
	  log=$(FAULT_DIR)/$$fault.$$step.log; \
	  if [ $$step = xprop ]; then \
	    sed "s/      time_value <= '0;/      time_value <= time_value;/" rtl/time_base.sv > $(FAULT_DIR)/time_base.sv; \
	    $(MAKE) --no-print-directory xprop XPROP_DIR=$(FAULT_DIR)/xprop XPROP_RUN_NS=150000 \
	      XPROP_RTL="$(filter-out rtl/time_base.sv,$(XPROP_RTL)) $(FAULT_DIR)/time_base.sv" > $$log 2>&1; \
	    verdict=$$(grep -E '^XPROP (PASS|FAIL)' $$log | tail -1); \
	  else \
	    python3 scripts/scan_faults.py $$fault --netlist $(SCAN_DIR)/netlist.v --report $(SCAN_REPORT) \
	      --out-netlist $(FAULT_DIR)/$$fault.v --out-report $(FAULT_DIR)/$$fault.txt > $$log 2>&1; \
	    python3 scripts/scan_chains.py $(FAULT_DIR)/$$fault.v --report $(FAULT_DIR)/$$fault.txt \
	      --models $(KIT_CELLS) $(KIT_PADS) $(firstword $(KIT_SRAM)) --out $(FAULT_DIR)/$$fault.args \
	      --resets $(FAULT_DIR)/$$fault.svh >> $$log 2>&1; \
	    verdict=$$(grep -E '^SCAN CHAINS (PASS|FAIL)' $$log | tail -1); \
	    if [ $$step = shift ]; then \
	      iverilog -g2012 -DFUNCTIONAL -I $(SCAN_DIR) -s scan_shift_tb -o $(FAULT_DIR)/$$fault.vvp tb/scan/scan_shift_tb.sv \
	        $(FAULT_DIR)/$$fault.v $(KIT_UDP) $(SIM_CELLS) $(KIT_PADS) $(KIT_SRAM) >> $$log 2>&1; \
	      vvp -n $(FAULT_DIR)/$$fault.vvp $$(cat $(SCAN_DIR)/lengths.args) >> $$log 2>&1; \
	      verdict=$$(grep -E '^SCAN SHIFT (PASS|FAIL)' $$log | tail -1); \
	    fi; \
	  fi; \
	  result=MISSED; \
	  case "$$verdict" in *FAIL*) grep -qF -- "$$reason" $$log && result=seen ;; esac; \
	  [ $$result = seen ] || missed=$$((missed + 1)); \
	  printf "verify faults: %-16s %-7s %-7s %s\n" $$fault $$step $$result "$$(grep -m1 -F -- "$$reason" $$log)"; \
	done; \
	echo "verify faults: $$missed missed, log in $(FAULT_DIR)"; \
	test $$missed -eq 0
