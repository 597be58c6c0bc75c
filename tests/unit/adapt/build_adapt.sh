#!/bin/sh
# one Verilator model of adapt_engine per TAPS given (default 2 3 4)
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
for taps in ${*:-2 3 4}; do
  OUT=$ROOT/build/unit_adapt/adapt_t$taps
  mkdir -p "$OUT"
  verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module adapt_engine -GTAPS=$taps \
    -CFLAGS -DBENCH_TAPS=$taps --Mdir "$OUT" -o Vadapt_engine \
    "$ROOT/tests/unit/adapt/ICGx1_ASAP7_75t_R.sv" \
    "$ROOT/rtl/clk_gate.sv" "$ROOT/rtl/gain_correct.sv" "$ROOT/rtl/micro_rotation.sv" "$ROOT/rtl/cordic_vector.sv" \
    "$ROOT/rtl/cordic_rotate.sv" "$ROOT/rtl/angle_store.sv" "$ROOT/rtl/givens_engine.sv" \
    "$ROOT/rtl/recip_unit.sv" "$ROOT/rtl/complex_mac.sv" "$ROOT/rtl/r_bank.sv" \
    "$ROOT/rtl/snapshot_bank.sv" "$ROOT/rtl/adapt_engine.sv" \
    "$ROOT/tests/unit/adapt/adapt_bench.cpp" > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }
done
