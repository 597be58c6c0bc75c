#!/usr/bin/env bash
# usage: tb/run.sh [pattern]
set -u
cd "$(dirname "$0")/.."

build=build/tb
period=0.9042
jobs=4
filter=${1:-}
mkdir -p "$build"

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=(rtl/*.sv rtl/macros/fakeram_256x64.v "$cells" tb/pimc_tb.sv)

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -O1 -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module pimc_tb -Itb -Irtl --Mdir "$build/obj" -o pimc_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m5 '%Error' "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

verdict() {
  local log=$1
  if grep -q 'BENCH FAIL' "$log"; then
    grep -m1 'BENCH FAIL' "$log"
    return 1
  fi
  if grep -qE '%(Error|Fatal)|\$readmem file not found' "$log"; then
    grep -m1 -E '%(Error|Fatal)|\$readmem file not found' "$log"
    return 1
  fi
  last=$(grep -vE '^- |^FIGURE |^SIGNOFF |^\s*$' "$log" | tail -n1)
  if [ "$last" != "BENCH PASS" ]; then
    echo "last line: $last"
    return 1
  fi
  return 0
}

one() {
  local args=$1
  local name
  name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9_.,=+-]/_/g')
  local log="$build/run.$name.log"
  local start end
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/pimc_tb" $args +period_ns=$period > "$log" 2>&1
  end=$(date +%s.%N)
  local cpu
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  local why
  if why=$(verdict "$log"); then
    printf 'PASS %-60s wall %6.2f s cpu %s s\n' "$name" "$(echo "$end - $start" | bc)" "${cpu:-?}"
  else
    printf 'FAIL %-60s wall %6.2f s cpu %s s: %s\n' "$name" "$(echo "$end - $start" | bc)" "${cpu:-?}" "$why"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/     /'
}
export -f one verdict
export build period

grep -vE '^\s*(#|$)' tb/runs.txt | grep -e "$filter" | \
  xargs -P "$jobs" -I{} bash -c 'one "$@"' _ {} > "$build/summary.txt"
cat "$build/summary.txt"
passed=$(grep -c '^PASS' "$build/summary.txt")
failed=$(grep -c '^FAIL' "$build/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
