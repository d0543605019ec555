#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
out=${LANE_UNIT_DIR:-$(mktemp -d)}
jobs=${LANE_UNIT_JOBS:-4}
source "$root/tests/unit/grade.sh"

build() {
  local bench=$1 bench_file
  shift
  bench_file="$root/tests/unit/$bench.sv"
  [ -f "$bench_file" ] || bench_file="$root/tests/unit/lane/$bench.sv"
  mkdir -p "$out/$bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${grade_defines[@]}" -j "$jobs" \
    --top-module "$bench" --Mdir "$out/$bench" -o "$bench" \
    "$root/rtl/trk_pkg.sv" "$grade_package" "$@" "$bench_file" > "$out/$bench/build.log" 2>&1 \
    || { tail -n 30 "$out/$bench/build.log"; echo "BUILD FAIL $bench"; return 1; }
}

run() {
  local bench=$1 pass=$2 log
  shift 2
  log="$out/$bench/run_$(echo "$*" | tr -c 'a-z0-9=\n' '_').log"
  timeout 600 "$out/$bench/$bench" "$@" +period_ns="$period" > "$log" 2>&1 || true
  grep -E '^(RUN|ALIGN|FIGURE|ERROR)' "$log" | grep -v '^ALIGN' || true
  if grep -q "^$pass" "$log"; then
    echo "pass: $bench $*"
  else
    tail -n 5 "$log"
    echo "FAIL: $bench $*"
    failures=$((failures + 1))
  fi
}

failures=0

# CAPTURE, DESKEW AND RELEASE
build lane_capture_tb \
  "$root/rtl/sync_bit.sv" "$root/rtl/sync_reset.sv" "$root/rtl/lane_position.sv" \
  "$root/rtl/lane_capture.sv" "$root/rtl/sram_2p_256x32.sv" "$root/rtl/sample_buffer.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tests/unit/lane/lane_source.sv"
for ppm in -100 0 100; do
  for seed in 1 2 3 4 5 6; do
    run lane_capture_tb "LANE CAPTURE PASS" +ppm=$ppm +seed=$seed
  done
done

# Position error over all runs, in samples
cat "$out"/lane_capture_tb/run_*.log | awk '
  $1 == "POSITION" {
    key = $3; value = $7; n[key]++; sum[key] += value; square[key] += value * value
    if (!(key in low) || value < low[key]) low[key] = value
    if (!(key in high) || value > high[key]) high[key] = value
  }
  $1 == "FIGURE" && $2 == "position_error" && $3 == "lane" && $5 == "-" {
    if (!seen || $15 < difference_low) difference_low = $15
    if (!seen || $17 > difference_high) difference_high = $17
    seen = 1
  }
  $1 == "FIGURE" && $2 == "latency_max_cycles" && $3 > latency { latency = $3 }
  END {
    for (key in n) {
      mean = sum[key] / n[key]
      printf "position error at %+d ppm: n %d mean %.4f std %.4f spread %.4f to %+.4f about the mean\n",
        key, n[key], mean, sqrt(square[key] / n[key] - mean * mean), low[key] - mean, high[key] - mean
    }
    printf "lane-to-lane position error: %.4f to %+.4f samples\n", difference_low, difference_high
    printf "lane latency at most %.3f core cycles\n", latency
  }'

# Widest lane-to-lane position error at 7.5 ns. At +100 ppm a sample is 101/31 core cycles to within 1.4e-8,
# so lane 0 stays 0.5 ps after and lane 1 3 ps before the phases where a lane edge meets a core edge until
# lane 1 drifts past its core edge after about nine strobes.
# The phases are the worst pair from tests/grade_values/deskew_budget.py.
if [ "$period" = 7.5 ]; then
  run lane_capture_tb "LANE CAPTURE PASS" +ppm=100 +seed=1 +lane0_phase_ns=1.935984 +lane1_phase_ns=24.432234
fi

# LANE LOSS
build lane_loss_tb \
  "$root/rtl/sync_bit.sv" "$root/rtl/sync_reset.sv" "$root/rtl/lane_position.sv" "$root/rtl/lane_capture.sv" \
  "$root/tests/unit/lane/lane_source.sv"
for seed in 1 2 3; do
  run lane_loss_tb "LANE LOSS PASS" +seed=$seed
done

# REGISTERS
build lane_regs_tb \
  "$root/rtl/part_regs.sv" "$root/rtl/sram_1p_256x64.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for seed in 1 2; do
  run lane_regs_tb "LANE REGS PASS" +seed=$seed
done

# PARTITION WIRING
cell="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
build lane_part_tb \
  "$root/rtl/sync_bit.sv" "$root/rtl/sync_reset.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_2p_256x32.sv" "$root/rtl/sram_1p_256x64.sv" "$root/rtl/sram_1p_512x32.sv" \
  "$root/rtl/lane_position.sv" "$root/rtl/lane_capture.sv" "$root/rtl/sample_buffer.sv" \
  "$root/rtl/corr_nco.sv" "$root/rtl/code_gen.sv" "$root/rtl/corr_accum.sv" "$root/rtl/corr_sample_feed.sv" \
  "$root/rtl/chan_state.sv" "$root/rtl/correlator.sv" \
  "$root/rtl/loop_divider.sv" "$root/rtl/loop_multiplier.sv" "$root/rtl/loop_record.sv" \
  "$root/rtl/smoother.sv" "$root/rtl/loop_update.sv" "$root/rtl/part_regs.sv" "$root/rtl/trk_part.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cell/sg13g2_stdcell.v" "$cell/sg13g2_udp.v" \
  "$root/tests/unit/lane/lane_source.sv"
run lane_part_tb "LANE PART PASS"

echo "runs failed: $failures"
[ "$failures" -eq 0 ]
