#!/usr/bin/env bash
# Builds the loop unit benches in Verilator, runs them on random vectors and checks the logs against the model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
out=${LOOP_UNIT_DIR:-$(mktemp -d)}
jobs=${LOOP_UNIT_JOBS:-4}
seeds=${LOOP_UNIT_SEEDS:-"1 2 3 4 5 6 7 8 9 10"}
events=${LOOP_UNIT_EVENTS:-2000}
source "$root/tests/unit/grade.sh"

build() {
  local bench=$1
  shift
  mkdir -p "$out/$bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${grade_defines[@]}" -j "$jobs" \
    --top-module "$bench" --Mdir "$out/$bench" -o "$bench" \
    "$root/rtl/trk_pkg.sv" "$grade_package" "$@" "$root/tests/unit/$bench.sv" > "$out/$bench/build.log" 2>&1 \
    || { tail -n 30 "$out/$bench/build.log"; echo "BUILD FAIL $bench"; exit 1; }
}

gate=("$root/rtl/clock_gate.sv" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
failures=0

# DIVIDER AND MULTIPLIER
build loop_divider_tb "$root/rtl/loop_divider.sv" "${gate[@]}"
build loop_multiplier_tb "$root/rtl/loop_multiplier.sv" "${gate[@]}"
for bench in loop_divider_tb loop_multiplier_tb; do
  if timeout 300 "$out/$bench/$bench" +period_ns="$period" > "$out/$bench/run.log" 2>&1 \
    && grep -q "BENCH DONE" "$out/$bench/run.log"; then
    echo "pass: $bench"
  else
    tail -n 5 "$out/$bench/run.log"
    echo "FAIL: $bench"
    failures=$((failures + 1))
  fi
done

# LOOP UPDATE AGAINST THE MODEL
build loop_update_tb \
  "$root/rtl/loop_divider.sv" "$root/rtl/loop_multiplier.sv" "$root/rtl/loop_record.sv" \
  "$root/rtl/smoother.sv" "$root/rtl/loop_update.sv" "$root/rtl/sram_1p_512x32.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${gate[@]}"
for seed in $seeds; do
  vectors="$out/loop_update_tb/seed$seed.txt"
  log="$out/loop_update_tb/seed$seed.log"
  python3 "$root/tests/unit/loop/loop_vectors.py" generate --seed "$seed" --events "$events" "$vectors"
  rm -f "$log"
  timeout 600 "$out/loop_update_tb/loop_update_tb" +vectors="$vectors" +log="$log" +verilator+seed+"$seed" +period_ns="$period" \
    > "$out/loop_update_tb/seed$seed.out" 2>&1 || true
  grep -E '^(FIGURE|ERROR)' "$out/loop_update_tb/seed$seed.out" || true
  if grep -q "BENCH DONE" "$out/loop_update_tb/seed$seed.out" \
    && python3 "$root/tests/unit/loop/loop_vectors.py" check "$vectors" "$log"; then
    echo "pass: loop_update_tb seed $seed"
  else
    tail -n 5 "$out/loop_update_tb/seed$seed.out"
    echo "FAIL: loop_update_tb seed $seed"
    failures=$((failures + 1))
  fi
done

# LOOP UPDATE MET BY REGISTER WRITES
# IF_RATE and PLL_GAIN alternate between two values during the updates; the last seeds alternate
# every shared register that the update and the smoother read.
settings_seeds=${LOOP_SETTINGS_SEEDS:-"1 2 3 4"}
settings_every_seeds=${LOOP_SETTINGS_EVERY_SEEDS:-"5 6"}
settings_events=${LOOP_SETTINGS_EVENTS:-1000}
build loop_settings_tb \
  "$root/rtl/loop_divider.sv" "$root/rtl/loop_multiplier.sv" "$root/rtl/loop_record.sv" \
  "$root/rtl/smoother.sv" "$root/rtl/loop_update.sv" "$root/rtl/sram_1p_512x32.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${gate[@]}"
for seed in $settings_seeds $settings_every_seeds; do
  every=()
  case " $settings_every_seeds " in
    *" $seed "*) every=(--every) ;;
  esac
  vectors="$out/loop_settings_tb/seed$seed.txt"
  log="$out/loop_settings_tb/seed$seed.log"
  python3 "$root/tests/unit/loop/settings_vectors.py" generate --seed "$seed" --events "$settings_events" "${every[@]}" "$vectors"
  rm -f "$log"
  timeout 600 "$out/loop_settings_tb/loop_settings_tb" +vectors="$vectors" +log="$log" +verilator+seed+"$seed" \
    +period_ns="$period" > "$out/loop_settings_tb/seed$seed.out" 2>&1 || true
  grep -E '^(FIGURE|ERROR)' "$out/loop_settings_tb/seed$seed.out" || true
  if grep -q "BENCH DONE" "$out/loop_settings_tb/seed$seed.out" \
    && python3 "$root/tests/unit/loop/settings_vectors.py" check "$vectors" "$log"; then
    echo "pass: loop_settings_tb seed $seed"
  else
    tail -n 5 "$out/loop_settings_tb/seed$seed.out"
    echo "FAIL: loop_settings_tb seed $seed"
    failures=$((failures + 1))
  fi
done

echo "runs failed: $failures"
[ "$failures" -eq 0 ]
