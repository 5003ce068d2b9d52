# BIST run of the testbench on the final netlist
# The testbench needs Verilator, which takes no SDF, so the netlist runs
# with zero cell and wire delay. Flip-flops switch 0.1 ns after their clock,
# so that a zero-delay clock tree can't make one sample its neighbour's new
# value.

BIST_FINAL_ODB ?= $(FLOW_DIR)/6_final.odb
BIST_FINAL_DIR ?= $(BUILD)/verify/bist_final
BIST_FINAL_CELLS = $(BIST_FINAL_DIR)/sg13g2_stdcell_verilator.v
BIST_FINAL_TB = tb/kankan_corr_tb_pkg.sv tb/fe_source.sv tb/spi_host.sv tb/kankan_corr_tb.sv
BIST_FINAL_ARGS ?=

.PHONY: bist-final

bist-final:
	@mkdir -p $(BIST_FINAL_DIR)
	@test -s $(BIST_FINAL_ODB) || { echo "BIST FINAL FAIL no database $(BIST_FINAL_ODB)"; exit 1; }
	@echo "bist final: writing the netlist of $(BIST_FINAL_ODB)"
	HANDOFF_ODB=$(BIST_FINAL_ODB) HANDOFF_NETLIST=$(BIST_FINAL_DIR)/kankan_corr HANDOFF_PORTS=$(BIST_FINAL_DIR)/ports.txt openroad -no_init -exit -threads $(THREADS) \
	  flow/handoff_netlist.tcl > $(BIST_FINAL_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(BIST_FINAL_DIR)/netlist.log; echo "BIST FINAL FAIL netlist"; exit 1; }
	@test -s $(BIST_FINAL_DIR)/kankan_corr.v || { echo "BIST FINAL FAIL netlist missing"; exit 1; }
	python3 scripts/scan_models.py $(KIT_CELLS) $(BIST_FINAL_CELLS) --verilator

# Build the testbench on the netlist when its sources changed
# The netlist wires each input port straight to its pad cell's inout pin,
# which Verilator reports as an assignment to an input (ASSIGNIN).
	@sources="$(BIST_FINAL_DIR)/kankan_corr.v $(KIT_UDP) $(BIST_FINAL_CELLS) $(KIT_PADS) $(KIT_SRAM) $(BIST_FINAL_TB)"; \
	hash=$$(cat $$sources | sha256sum | cut -c1-32); \
	if [ -x $(BIST_FINAL_DIR)/obj/Vkankan_corr_tb ] && [ "$$(cat $(BIST_FINAL_DIR)/bench.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "bist final: netlist and bench unchanged, bench kept"; \
	else \
	  echo "bist final: building the bench, log in $(BIST_FINAL_DIR)/build.log"; \
	  rm -f $(BIST_FINAL_DIR)/bench.stamp; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
	    --top-module kankan_corr_tb -Mdir $(BIST_FINAL_DIR)/obj -j $(THREADS) $$sources \
	    > $(BIST_FINAL_DIR)/build.log 2>&1 || { tail -20 $(BIST_FINAL_DIR)/build.log; echo "BIST FINAL FAIL build"; exit 1; }; \
	  echo $$hash > $(BIST_FINAL_DIR)/bench.stamp; \
	fi

# Run the BIST run and judge its last line
	@echo "bist final: running +test=bist, log in $(BIST_FINAL_DIR)/bist.log"
	stdbuf -oL $(BIST_FINAL_DIR)/obj/Vkankan_corr_tb +test=bist +period_ns=8.333 $(BIST_FINAL_ARGS) 2>&1 | tee $(BIST_FINAL_DIR)/bist.log
	@if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BIST_FINAL_DIR)/bist.log | tail -1)" = "BENCH PASS" ] \
	  && ! grep -q '^BENCH FAIL' $(BIST_FINAL_DIR)/bist.log; then \
	  echo "BIST FINAL PASS $(BIST_FINAL_ODB)"; \
	else \
	  echo "BIST FINAL FAIL $(BIST_FINAL_ODB), see $(BIST_FINAL_DIR)/bist.log"; exit 1; \
	fi
