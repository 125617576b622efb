#!/bin/sh
# Builds and runs the top-level unit tests in Verilator; exits non-zero on any failure.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/unit_top}
RTL=$ROOT/rtl
TESTS=$ROOT/tests/unit/top
KIT_SEQ=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# The egress crossbar comes out as one function of 28,000 lines, which took gcc 11 minutes
# in one piece and 29 s split
FLAGS="--binary --timing -j 4 --threads 1 --timescale 1ns/1ps --output-split-cfuncs 2000 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-SPECIFYIGN"

run() {
  name=$1
  shift
  mkdir -p "$OUT/$name"
  verilator $FLAGS --top-module "$name" -Mdir "$OUT/$name/obj" "$@" > "$OUT/$name/build.log" 2>&1
  "$OUT/$name/obj/V$name" > "$OUT/$name/run.log" 2>&1 || true
  tail -n 20 "$OUT/$name/run.log" | grep -q "^$name: 1 passed, 0 failed" || { echo "$name: FAILED (see $OUT/$name/run.log)"; exit 1; }
  echo "$name: passed"
}

run tb_egress $RTL/sre_pkg.sv $RTL/sre_egress.sv $TESTS/tb_egress.sv
run tb_regport $RTL/sre_pkg.sv $RTL/sre_sync.sv $RTL/sre_reset_sync.sv $RTL/sre_regport.sv $RTL/sre_csr.sv $KIT_SEQ $TESTS/tb_regport.sv
run tb_power $RTL/sre_pkg.sv $RTL/sre_clock_gate.sv $RTL/sre_nbr_stage.sv $RTL/sre_loc_stage.sv $RTL/sre_egress.sv $RTL/sre_csr.sv $RTL/sre_power_ctrl.sv $KIT_SEQ $TESTS/tb_power.sv
