# Measurements for the clock-gated banks

GATING_DIR := $(BUILD)/gating
GATING_COMMIT ?= d3d6ab5
GATING_RTL := $(GATING_DIR)/$(GATING_COMMIT)
GATING_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: duty

# Measure each bank's enable duty over the workload run
# The RTL is taken from the named commit, its registers' holds turned into
# enables by Yosys, and the netlist run on the locked bench with line
# coverage, so that each enable's load branch counts its loads.
duty:
	@rm -rf $(GATING_RTL) && mkdir -p $(GATING_RTL)
	@echo "duty: reading rtl/ and tb/ of $(GATING_COMMIT)"
	@git archive $(GATING_COMMIT) rtl tb | tar -x -C $(GATING_RTL)
	@echo "duty: writing the netlist with enables"
	@DUTY_DIR=$(abspath $(GATING_DIR)) DUTY_RTL_FILES="$$(ls $(abspath $(GATING_RTL))/rtl/*.sv)" \
	  yosys -q -l $(GATING_DIR)/enable_netlist.log -c scripts/enable_netlist.tcl
	@python3 scripts/enable_duty.py probe $(GATING_DIR)/rtl_enables.v $(GATING_DIR)/rtl_probed.v
	@echo "duty: building the bench on it"
	@cd $(GATING_DIR) && verilator --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	  -DFUNCTIONAL --top-module kankan_corr_tb -Mdir obj -j $(THREADS) rtl_probed.v \
	  $(GATING_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GATING_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(GATING_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	  $(GATING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(GATING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(addprefix $(GATING_COMMIT)/tb/,kankan_corr_tb_pkg.sv fe_source.sv spi_host.sv kankan_corr_tb.sv) \
	  > build.log 2>&1 || { tail -20 build.log; echo "duty: build failed"; exit 1; }
	@echo "duty: running workload"
	@rm -f $(GATING_DIR)/workload.dat
	@$(GATING_DIR)/obj/Vkankan_corr_tb +test=workload +period_ns=8.333 \
	  +verilator+coverage+file+$(abspath $(GATING_DIR))/workload.dat > $(GATING_DIR)/workload.log 2>&1
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(GATING_DIR)/workload.log | tail -1)" = "BENCH PASS" \
	  || { echo "duty: workload did not pass on the netlist"; exit 1; }
	@grep '^FIGURE block_cycles' $(GATING_DIR)/workload.log
	@python3 scripts/enable_duty.py table $(GATING_DIR)/rtl_probed.v $(GATING_DIR)/workload.dat \
	  --netlist-key rtl_probed.v --output $(BUILD)/duty.tsv --instances $(BUILD)/duty_instances.tsv \
	  --gates $(BUILD)/gate_duty.tsv

.PHONY: hold-banks gate-break-even gating-estimate power-units select-buffers routed-clock-tree

HOLD_NETLIST ?= $(BUILD)/flow/1_synth.v
HOLD_DIR := $(BUILD)/hold
GATING_LIBERTY := $(GATING_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Count the flip-flops that hold their value, by bank and by unit
hold-banks:
	@mkdir -p $(HOLD_DIR)
	@python3 scripts/hold_banks.py $(HOLD_NETLIST) --out $(HOLD_DIR) --liberty $(GATING_LIBERTY) \
	  --liberty $(GATING_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	  --liberty $(GATING_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	  --clock-name core.bist.clk=clk --clock-name core.fe_clock=fe_clk --clock-name core.spi.reply_sync.clk=spi_sck

# Give the width and duty at which a clock gate pays
gate-break-even:
	@python3 scripts/gate_break_even.py $(GATING_LIBERTY) --flop sg13g2_sdfrbpq_1 \
	  --hold-area $$(awk -F'\t' '$$1 == "total" {printf "%.2f", $$9 / $$7}' $(HOLD_DIR)/hold_units.tsv)

# Estimate each bank's saving at its measured duty
gating-estimate:
	@python3 scripts/gating_estimate.py $(BUILD)/duty_instances.tsv \
	  --liberty $(GATING_LIBERTY) --out $(BUILD)/gating_estimate.tsv

# Sum sign-off's power by unit and group
POWER_DIR ?= $(BUILD)/signoff/kankan_corr/power
power-units:
	@python3 scripts/power_by_unit.py $(POWER_DIR)/instances.tsv --clocks-log $(POWER_DIR)/clocks.log \
	  --units $(HOLD_DIR)/cell_units.tsv --out $(BUILD)/power_units.tsv

# Count the buffers that the flow added on hold selects and gate enables
SELECT_ODB ?= $(BUILD)/be/6_final.odb
select-buffers:
	@mkdir -p $(HOLD_DIR)
	@SELECT_ODB=$(abspath $(SELECT_ODB)) SELECT_CELLS=$(abspath $(HOLD_DIR))/cell_units.tsv \
	  SELECT_NETS=$(abspath $(HOLD_DIR))/select_nets.tsv SELECT_OUT=$(abspath $(HOLD_DIR))/select_buffers.tsv \
	  openroad -no_init -exit -threads 1 scripts/select_buffers.tcl 2>&1 | grep '^select_buffers' \
	  | tee $(HOLD_DIR)/select_buffers.log
	@! grep -q FAIL $(HOLD_DIR)/select_buffers.log && test -s $(HOLD_DIR)/select_buffers.tsv

# Clock tree and gate report on a routed stage's extracted database
ROUTED_STAGE ?= 6_final
routed-clock-tree:
	@ROUTED_ODB=$(FLOW_DIR)/$(ROUTED_STAGE).odb ROUTED_SPEF=$(FLOW_DIR)/$(ROUTED_STAGE) \
	  ROUTED_REPORTS=$(FLOW_DIR)/reports/$(ROUTED_STAGE)_clock $(OPENROAD) scripts/routed_clock_tree.tcl \
	  > $(FLOW_LOGS)/routed_clock_tree_$(ROUTED_STAGE).log 2>&1 || { tail -20 $(FLOW_LOGS)/routed_clock_tree_$(ROUTED_STAGE).log; exit 1; }
	@grep '^routed clock tree' $(FLOW_LOGS)/routed_clock_tree_$(ROUTED_STAGE).log
	@cat $(FLOW_DIR)/reports/$(ROUTED_STAGE)_clock/clock_tree.txt
	@head -12 $(FLOW_DIR)/reports/$(ROUTED_STAGE)_clock/clock_gates.txt
