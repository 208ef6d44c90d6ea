#!/bin/bash
# Builds and runs the foil_bank unit testbench with Verilator.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl}
OUT=${BUILD_DIR:-$ROOT/build/rtl_bank}/unit${N_LOCK:-64}
mkdir -p "$OUT"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
  --top-module bank_tb -GN_LOCK=${N_LOCK:-64} -GSTEPPING=${STEPPING:-0} -Mdir "$OUT" -o bank_tb \
  "$ROOT/tests/unit/bank/lint.vlt" \
  "$ROOT/tests/unit/bank/bank_tb.sv" \
  "$ROOT/tests/unit/bank/ICGx1_ASAP7_75t_R.v" \
  "$RTL"/foil_bank.v "$RTL"/foil_bank_lane.v "$RTL"/foil_bank_fifo.v \
  "$RTL"/foil_lock_table.v "$RTL"/foil_find_first.v "$RTL"/foil_find_two.v "$RTL"/foil_clock_gate.v \
  "$RTL"/foil_sram_1r1w_32x46.v "$RTL"/foil_sram_1r1w_64x64.v \
  "$ROOT"/macros/fakeregfile_32x46.v "$ROOT"/macros/fakeregfile_64x64.v > "$OUT/build.log"
"$OUT/bank_tb" "$@" | tee "$OUT/run.log"
grep -q "BENCH PASS" "$OUT/run.log" && ! grep -q "BENCH FAIL" "$OUT/run.log"
