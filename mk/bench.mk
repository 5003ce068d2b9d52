# Testbench runs and the lane count check

BENCH_BUILD := $(BUILD)/bench
BENCH_LANES := 6 7 8 9 10
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench bench-lanes $(BENCH_LANES:%=bench-lanes-%)

# Build the testbench once and run every run
bench:
	BENCH_BUILD=$(abspath $(BENCH_BUILD)) tb/run.sh

# Elaborate the core at every accepted lane count against the testbench's map figures
bench-lanes: $(BENCH_LANES:%=bench-lanes-%)
	@echo "bench-lanes: LANES $(BENCH_LANES) elaborate and fit the map"

$(BENCH_LANES:%=bench-lanes-%): bench-lanes-%:
	@mkdir -p $(BENCH_BUILD)
	@echo "bench-lanes: elaborating LANES $*"
	@verilator --lint-only -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module kankan_corr_lanes -GLANES=$* $(BENCH_MODELS) $(sort $(wildcard rtl/*.sv)) \
	  tb/kankan_corr_tb_pkg.sv tb/lanes_check.sv > $(BENCH_BUILD)/lanes_$*.log 2>&1 \
	  || { grep '%Error' $(BENCH_BUILD)/lanes_$*.log; echo "bench-lanes: LANES $* failed"; exit 1; }
