#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/unit_adapt/givens
mkdir -p "$OUT"
verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module givens_engine \
  --Mdir "$OUT" -o Vgivens_engine \
  "$ROOT/tests/unit/adapt/ICGx1_ASAP7_75t_R.sv" \
  "$ROOT/rtl/clk_gate.sv" "$ROOT/rtl/gain_correct.sv" "$ROOT/rtl/micro_rotation.sv" "$ROOT/rtl/cordic_vector.sv" \
  "$ROOT/rtl/cordic_rotate.sv" "$ROOT/rtl/angle_store.sv" "$ROOT/rtl/givens_engine.sv" \
  "$ROOT/tests/unit/adapt/givens_bench.cpp"
