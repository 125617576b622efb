#!/usr/bin/env bash
# Builds and runs the lane memory unit testbenches with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_memory}
flags=(--binary --timing -j 4 --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
       -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND)
sram_good=$root/tb/models/fakeram7_64x256.sv
sram_stuck=$root/tests/unit/memory/fakeram7_64x256_stuck.sv
here=$root/tests/unit/memory
rtl=$root/rtl

mkdir -p "$build"
status=0
run() {
  local name=$1
  local top=$2
  shift 2
  [[ -z ${ONLY:-} || ${ONLY} == "$name" ]] || return 0
  rm -rf "${build:?}/$name"
  if ! verilator "${flags[@]}" -Mdir "$build/$name" --top-module "$top" "$@" \
      > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    echo "$name: 0 passed, 1 failed (build)"
    status=1
    return
  fi
  if ! "$build/$name/V$top" +verilator+seed+${SEED:-1} | tee "$build/$name.log"; then
    status=1
  fi
  grep -q "1 passed, 0 failed" "$build/$name.log" || status=1
}

memory_rtl=("$rtl/sre_pkg.sv" "$rtl/sre_sram_64x256.sv")

run reorder tb_reorder "${memory_rtl[@]}" "$rtl/sre_reorder.sv" "$sram_good" "$here/tb_reorder.sv"
run staging tb_staging "${memory_rtl[@]}" "$rtl/sre_staging.sv" "$sram_good" "$here/tb_staging.sv"
bist_rtl=("${memory_rtl[@]}" "$rtl/sre_reorder.sv" "$rtl/sre_staging.sv" "$rtl/sre_bist.sv")
run bist_good tb_bist "${bist_rtl[@]}" "$sram_good" "$here/tb_bist.sv"
cell_models=("$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/models/DFFASRHQNx1_ASAP7_75t_R.sv")
run cells tb_cells "$rtl/sre_clock_gate.sv" "$rtl/sre_sync.sv" "$rtl/sre_reset_sync.sv" \
  "${cell_models[@]}" "$here/tb_cells.sv"
run bist_stuck tb_bist -DSTUCK_MODEL "${bist_rtl[@]}" "$sram_stuck" "$here/tb_bist.sv"

exit $status
