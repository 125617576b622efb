#!/bin/sh
# Builds and runs the reference model's unit check with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/bench/ref_unit
mkdir -p "$build"
verilator --binary -j 4 -Wno-fatal -Wno-lint --top-module ref_unit_tb --Mdir "$build" \
  "$root/rtl/sre_pkg.sv" "$root/tb/sre_ref_pkg.sv" "$root/tests/unit/ref/ref_unit_tb.sv" \
  "$root/tests/unit/ref/c_float.c" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
"$build/Vref_unit_tb" "$@" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed" "$build/run.log"
