#!/usr/bin/env bash
# Four-state run of the lane testbench: no lane control output may be unknown after reset.
# Usage: tools/lane_xcheck.sh [WIDTH..]; STAGING and STAGING_W4 stand in for rtl/sre_staging.sv
# as in tests/unit/control/run.sh.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit_control}/xcheck
rtl=$root/rtl
mkdir -p "$build"

widths=("$@")
if [ ${#widths[@]} -eq 0 ]; then
  widths=(2 4)
fi

status=0
for width in "${widths[@]}"; do
  if [ "$width" = 4 ]; then
    staging=${STAGING_W4:-${STAGING:-$rtl/sre_staging.sv}}
  else
    staging=${STAGING:-$rtl/sre_staging.sv}
  fi
  list=$build/lane_w$width.f
  printf '%s\n' "$rtl/sre_pkg.sv" "$root/tb/sre_ref_pkg.sv" "$rtl/sre_sram_64x256.sv" \
    "$rtl/sre_reorder.sv" "$staging" "$rtl/sre_bist.sv" "$rtl/sre_ingress.sv" "$rtl/sre_window.sv" \
    "$rtl/sre_credit.sv" "$rtl/sre_lane_csr.sv" "$rtl/sre_fp32_add.sv" "$rtl/sre_merge.sv" \
    "$rtl/sre_merge_add.sv" "$rtl/sre_out_pack.sv" "$rtl/sre_lane.sv" \
    "$root/tb/models/fakeram7_64x256.sv" "$root/tests/unit/control/tb_lane.sv" > "$list"
  log=$build/lane_w$width.log
  if ! timeout 600 poppy sim -f "$list" --top tb_lane -G MERGE_WIDTH=$width --timescale 1ns/1ps \
      --threads 4 --seed ${SEED:-1} > "$log" 2>&1; then
    status=1
  fi
  if grep -q "tb_lane: 1 passed, 0 failed" "$log" && ! grep -q "control output unknown" "$log"; then
    echo "lane_xcheck width $width: passed"
  else
    grep -m 5 "ERROR\|error" "$log" || tail -5 "$log"
    echo "lane_xcheck width $width: failed"
    status=1
  fi
done
exit $status
