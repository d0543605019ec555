#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
out=${CORRELATOR_UNIT_DIR:-$(mktemp -d)}
jobs=${CORRELATOR_UNIT_JOBS:-4}
source "$root/tests/unit/grade.sh"
# Arguments are correlator widths to build instead of the package's, such as 6 7 8
widths=("$@")
if [ ${#widths[@]} -eq 0 ]; then
  widths=(package)
fi

# CASES
mkdir -p "$out/cases"
cases=(tracking l5 control stress)
for name in "${cases[@]}"; do
  python3 "$root/tests/unit/correlator/make_case.py" "$name" "$out/cases/$name"
done

build() {
  local width=$1 build_dir="$out/build_$1" package="$root/rtl/trk_pkg.sv"
  mkdir -p "$build_dir"
  if [ "$width" != package ]; then
    package="$build_dir/trk_pkg.sv"
    sed "s/parameter int SAMPLES_PER_CYCLE = [0-9]*;/parameter int SAMPLES_PER_CYCLE = $width;/" \
      "$root/rtl/trk_pkg.sv" > "$package"
  fi
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${grade_defines[@]}" -j "$jobs" \
    --top-module correlator_tb --Mdir "$build_dir" -o correlator_tb \
    "$package" "$grade_package" \
    "$root/rtl/clock_gate.sv" "$root/rtl/sram_1p_256x64.sv" "$root/rtl/chan_state.sv" \
    "$root/rtl/corr_sample_feed.sv" "$root/rtl/corr_nco.sv" "$root/rtl/code_gen.sv" \
    "$root/rtl/corr_accum.sv" "$root/rtl/correlator.sv" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/unit/correlator_tb.sv" > "$build_dir/build.log" 2>&1 \
    || { tail -n 30 "$build_dir/build.log"; echo "BUILD FAIL width $width"; return 1; }
}

failures=0
runs=0
for width in "${widths[@]}"; do
  build "$width" || { failures=$((failures + 1)); continue; }
  # A slot is ceil(1024 / width) + 9 cycles; the block period leaves room for sixteen of them.
  spc=$width
  if [ "$width" = package ]; then
    spc=$(sed -n 's/.*parameter int SAMPLES_PER_CYCLE = \([0-9]*\);.*/\1/p' "$root/rtl/trk_pkg.sv")
  fi
  block_period=$(( 16 * ((1024 + spc - 1) / spc + 9) + 40 ))
  for name in "${cases[@]}"; do
    for seed in 1 2; do
      runs=$((runs + 1))
      log="$out/build_$width/$name.$seed.log"
      timeout 900 "$out/build_$width/correlator_tb" +dir="$out/cases/$name" $(cat "$out/cases/$name/settings.txt") \
        +seed=$seed +block_period=$block_period +period_ns=$period > "$log" 2>&1 || true
      grep -E '^(RUN|FIGURE)' "$log" | sed "s/^/  /" || true
      if grep -q '^CORRELATOR PASS' "$log"; then
        echo "pass: width $spc case $name seed $seed"
      else
        grep -E 'ERROR|Assertion|FAIL' "$log" | head -n 20 || true
        tail -n 3 "$log"
        echo "FAIL: width $spc case $name seed $seed"
        failures=$((failures + 1))
      fi
    done
  done
done

echo "$((runs - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
