#!/usr/bin/env bash
# Builds and runs the lane control unit testbenches with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_control}
# No --output-split-cfuncs here: the split loses the fork variables of tb_lane's timing
# code and gcc stops on them (CI of a8757b1)
flags=(--binary --timing -j 4 --timescale 1ns/1ps -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-MODDUP)
here=$root/tests/unit/control
rtl=$root/rtl
sram=$root/tb/models/fakeram7_64x256.sv

mkdir -p "$build"
status=0
run() {
  local name=$1
  local top=$2
  shift 2
  rm -rf "${build:?}/$name"
  if ! verilator "${flags[@]}" -Mdir "$build/$name" --top-module "$top" "$@" \
      > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    echo "$name: 0 passed, 1 failed (build)"
    status=1
    return
  fi
  if ! timeout 120 "$build/$name/V$top" +verilator+seed+${SEED:-1} > "$build/$name.log" 2>&1; then
    status=1
  fi
  grep -E '^[a-z_]+: (passed|failed)|[0-9]+ passed, [0-9]+ failed' "$build/$name.log" || tail -3 "$build/$name.log"
  grep -q "1 passed, 0 failed" "$build/$name.log" || status=1
}

window_rtl=("$rtl/sre_pkg.sv" "$rtl/sre_sram_64x256.sv" "$rtl/sre_reorder.sv" "$rtl/sre_ingress.sv"
            "$rtl/sre_window.sv" "$rtl/sre_credit.sv" "$sram")

run window tb_window "${window_rtl[@]}" "$here/tb_window.sv"
# STAGING (width 2, the default) and STAGING_W4 stand in for rtl/sre_staging.sv
lane_rtl() {
  echo "$rtl/sre_pkg.sv" "$root/tb/sre_ref_pkg.sv" "$rtl/sre_sram_64x256.sv" "$rtl/sre_reorder.sv" \
       "$1" "$rtl/sre_bist.sv" "$rtl/sre_ingress.sv" "$rtl/sre_window.sv" \
       "$rtl/sre_credit.sv" "$rtl/sre_lane_csr.sv" "$rtl/sre_fp32_add.sv" "$rtl/sre_merge.sv" \
       "$rtl/sre_merge_add.sv" "$rtl/sre_out_pack.sv" "$rtl/sre_lane.sv" "$sram"
}

run local tb_local "$rtl/sre_pkg.sv" "$rtl/sre_ingress.sv" "$here/tb_local.sv"
run lane tb_lane $(lane_rtl "${STAGING:-$rtl/sre_staging.sv}") "$here/tb_lane.sv"
run lane_w4 tb_lane -GMERGE_WIDTH=4 $(lane_rtl "${STAGING_W4:-${STAGING:-$rtl/sre_staging.sv}}") "$here/tb_lane.sv"
run lane_cases tb_lane_cases $(lane_rtl "${STAGING:-$rtl/sre_staging.sv}") "$here/tb_lane_cases.sv"

exit $status
