# Testbench runs and the lane count check

BENCH_BUILD := $(BUILD)/bench
BENCH_LANES := 6 7 8 9 10
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench bench-lanes bench-phases $(BENCH_LANES:%=bench-lanes-%)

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

# Measure the phases of every block of a run with a monitor of the sequencer
# The monitor reads signals inside the chip, which the sign-off bench must not,
# so it is a top of its own around the testbench and stays out of design.json.
PHASES_DIR := $(BUILD)/phases
PHASES_RUN ?= workload

bench-phases:
	@mkdir -p $(PHASES_DIR)
	@echo "bench-phases: building the monitor in $(PHASES_DIR)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module block_phases_tb \
	  -Mdir $(PHASES_DIR)/obj -j $(THREADS) $(sort $(wildcard rtl/*.sv)) $(BENCH_MODELS) \
	  $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v tb/kankan_corr_tb_pkg.sv tb/fe_source.sv tb/spi_host.sv \
	  tb/kankan_corr_tb.sv tb/phases/block_phases_tb.sv > $(PHASES_DIR)/build.log 2>&1 \
	  || { tail -20 $(PHASES_DIR)/build.log; echo "bench-phases: build failed"; exit 1; }
	@echo "bench-phases: running $(PHASES_RUN)"
	@set -o pipefail; $(PHASES_DIR)/obj/Vblock_phases_tb +test=$(PHASES_RUN) +period_ns=8.333 2>&1 \
	  | tee $(PHASES_DIR)/$(PHASES_RUN).log | grep -E '^(PHASES|FIGURE|BENCH)'
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(PHASES_DIR)/$(PHASES_RUN).log | tail -1)" = "BENCH PASS" \
	  || { echo "bench-phases: $(PHASES_RUN) did not pass"; exit 1; }
	@! grep -q '^PHASES FAIL' $(PHASES_DIR)/$(PHASES_RUN).log || { echo "bench-phases: no block measured"; exit 1; }
