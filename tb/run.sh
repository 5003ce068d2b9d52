#!/usr/bin/env bash
# Build the top-level testbench once and run every run in sequence
set -u
root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BENCH_BUILD:-$root/build/bench}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
runs=(workload bist spi resets timebase overrun inject_lane inject_checksum inject_tmr_ecc drift spi_bist fault_bit)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build
# Remove the last binary first, so that a failed build never runs it
mkdir -p "$build"
rm -f "$build/obj/Vkankan_corr_tb"
echo "building the bench in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module kankan_corr_tb -Mdir "$build/obj" -j 3 \
  "$root"/rtl/*.sv \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/kankan_corr_tb_pkg.sv" "$root/tb/fe_source.sv" "$root/tb/spi_host.sv" "$root/tb/kankan_corr_tb.sv" \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vkankan_corr_tb" ]; then
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run each test from the project root
cd "$root"
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/Vkankan_corr_tb" "+test=$run" +period_ns=8.333 > "$build/$run.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$build/$run.log" | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$build/$run.log"; then
    failed=$((failed + 1))
    printf "%-16s FAIL %6.1f s  %s\n" "$run" "$seconds" "$(grep -m1 '^BENCH FAIL' "$build/$run.log")"
  else
    printf "%-16s PASS %6.1f s\n" "$run" "$seconds"
  fi
done
printf "all runs %.1f s, %d failed\n" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
