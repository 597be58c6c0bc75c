#!/bin/sh
# exhaustive reciprocal check, one build per Q given (default 30, the Q in use)
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
status=0
for q in ${*:-30}; do
  OUT=$ROOT/build/unit_adapt/recip_q$q
  mkdir -p "$OUT"
  verilator --cc --exe --build -j 4 -O2 --top-module recip_unit -GQ=$q -CFLAGS -DRECIP_Q=$q \
    --Mdir "$OUT" -o Vrecip_unit "$ROOT/rtl/recip_unit.sv" "$ROOT/tests/unit/adapt/recip_bench.cpp" \
    > "$OUT/build.log" 2>&1 || { echo "recip Q=$q: build failed"; status=1; continue; }
  "$OUT/Vrecip_unit" || status=1
done
exit $status
