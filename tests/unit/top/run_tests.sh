#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${TOP_UNIT_WORK:-${TMPDIR:-/tmp}/top_unit}
threads=${TOP_UNIT_THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
source "$root/tests/unit/grade.sh"

# SOURCES
macros="$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
top_files=""
for module in trk_pkg sync_reset sram_1p_64x64 sram_1p_256x64 sync_reset_sync reset_ctrl epoch_timebase deskew_ctrl \
              word_release_ctrl aiding_table meas_collector column_stage top_regs axi_regs trk_top; do
  top_files="$top_files $root/rtl/$module.sv"
done

declare -A sources
sources[top_deskew_tb]="$root/rtl/deskew_ctrl.sv"
sources[top_release_tb]="$root/rtl/word_release_ctrl.sv"
sources[top_aiding_tb]="$root/rtl/sram_1p_64x64.sv $macros $root/rtl/aiding_table.sv"
sources[top_axi_tb]="$top_files $macros $root/tests/unit/top/trk_part_stand_in.sv"
sources[top_east_tb]="$top_files $macros $root/tests/unit/top/trk_part_stand_in.sv"

declare -A arguments
arguments[top_deskew_tb]="+vectors=$work/deskew_vectors.hex +rounds=3000"
arguments[top_release_tb]=""
arguments[top_aiding_tb]=""
arguments[top_axi_tb]=""
arguments[top_east_tb]=""

declare -A faults
faults[top_deskew_tb]="+inject=11"
faults[top_release_tb]="+inject=300"
faults[top_aiding_tb]="+inject=500"
faults[top_axi_tb]="+inject=1"
faults[top_east_tb]="+inject=1"

python3 "$root/tests/unit/top/deskew_vectors.py" --rounds 3000 --seed 1 --out "$work/deskew_vectors.hex"

# BUILD AND RUN
status=0
for bench in top_deskew_tb top_release_tb top_aiding_tb top_axi_tb top_east_tb; do
  directory="$work/$bench"
  rm -rf "$directory"
  mkdir -p "$directory"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${grade_defines[@]}" -j "$threads" \
         --Mdir "$directory" -o sim --top-module "$bench" \
         "$grade_package" ${sources[$bench]} "$root/tests/unit/$bench.sv" > "$directory/build.log" 2>&1; then
    echo "$bench: BUILD FAILED (see $directory/build.log)"
    status=1
    continue
  fi

  # shellcheck disable=SC2086
  timeout 600 "$directory/sim" ${arguments[$bench]} +period_ns="$period" > "$directory/run.log" 2>&1 || true
  if grep -q "^TEST PASS" "$directory/run.log"; then
    echo "$bench: PASS ($(grep -v '^-\|^TEST' "$directory/run.log" | tail -1))"
  else
    echo "$bench: FAIL (see $directory/run.log)"
    grep "ERROR\|TEST FAIL" "$directory/run.log" | head -5
    status=1
  fi

  # shellcheck disable=SC2086
  timeout 600 "$directory/sim" ${arguments[$bench]} ${faults[$bench]} +period_ns="$period" > "$directory/fault.log" 2>&1 || true
  if grep -q "^TEST FAIL" "$directory/fault.log"; then
    echo "$bench: injected fault caught"
  else
    echo "$bench: injected fault NOT caught (see $directory/fault.log)"
    status=1
  fi
done

exit $status
