#!/bin/sh
# quick standalone synthesis of adapt_engine on ASAP7 RVT cells, cell count only
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
TAPS=${1:-3}
OUT=$ROOT/build/unit_adapt/synth_t$TAPS
LIB=$ROOT/build/unit_adapt/lib
mkdir -p "$OUT" "$LIB"
for name in AO INVBUF OA SIMPLE SEQ; do
  src=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${name}_RVT_TT_nldm_2*.lib* | head -1)
  case "$src" in
    *.gz) gunzip -c "$src" > "$LIB/$name.lib" ;;
    *) cp "$src" "$LIB/$name.lib" ;;
  esac
done
RTL="clk_gate gain_correct micro_rotation cordic_vector cordic_rotate angle_store givens_engine recip_unit complex_mac r_bank snapshot_bank adapt_engine"
FILES=""
for m in $RTL; do FILES="$FILES $ROOT/rtl/$m.sv"; done
LIBS=""
for name in AO INVBUF OA SIMPLE SEQ; do LIBS="$LIBS -liberty $LIB/$name.lib"; done
READ=""
for name in AO INVBUF OA SIMPLE SEQ; do READ="$READ read_liberty -lib $LIB/$name.lib;"; done
yosys -q -l "$OUT/synth.log" -p "
  $READ
  read_slang -G TAPS=$TAPS --top adapt_engine $FILES;
  hierarchy -top adapt_engine;
  synth -top adapt_engine -flatten;
  dfflibmap -liberty $LIB/SEQ.lib;
  abc $LIBS;
  opt_clean;
  check;
  tee -q -o $OUT/stat.txt stat $LIBS;
  write_verilog -noattr $OUT/adapt_engine.v
"
# every cell must be a library cell, and the netlist free of undriven wires
if grep -q '\$_' "$OUT/stat.txt"; then
  echo "unmapped cells:"
  grep '\$_' "$OUT/stat.txt"
  exit 1
fi
if grep -q "no driver\|multiple conflicting drivers" "$OUT/synth.log"; then
  echo "netlist check failed, see $OUT/synth.log"
  exit 1
fi
grep -E "cells$|DFF|ICG" "$OUT/stat.txt"
