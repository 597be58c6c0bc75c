#!/usr/bin/env bash
# Sign-off of both levels on their final databases: signoff run on each, then the own checks of
# scripts/README.rst. Every step runs; the script fails when any step fails. A signoff verdict of
# OPEN (every failure listed in signoff/pending) counts as a pass of that step, FAIL or ERROR not.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SIGNOFF_OUT:-build/signoff}
# SIGNOFF_RECORD=1 renews runs/signoff.csv with this run's figures, after a change that moves them
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
logs=$out/logs
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$logs/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log"
  fi
  tail -n 2 "$logs/$name.log" | sed 's/^/    /'
}

# the partition's sign-off runs beside the top's flow, which needs only the partition's views
branch_start=$SECONDS
signoff run signoff/pimc_branch.toml "${record[@]}" -j "${SIGNOFF_BRANCH_JOBS:-5}" --out "$out/pimc_branch" \
  >"$logs/signoff_pimc_branch.log" 2>&1 &
branch_pid=$!
if [ "${SIGNOFF_SKIP_TOP_FLOW:-0}" != 1 ]; then
  step top_flow make top-final top-bumps TOP_CORES="${TOP_CORES:-8}"
fi
wait "$branch_pid"
branch_status=$?
if [ "$branch_status" -eq 0 ]; then
  passed=$((passed + 1))
  echo "PASS signoff_pimc_branch ($((SECONDS - branch_start)) s)"
else
  failed=$((failed + 1))
  echo "FAIL signoff_pimc_branch ($((SECONDS - branch_start)) s), see $logs/signoff_pimc_branch.log"
fi
tail -n 2 "$logs/signoff_pimc_branch.log" | sed 's/^/    /'

step signoff_pimc_top signoff run signoff/pimc_top.toml "${record[@]}" -j "${SIGNOFF_TOP_JOBS:-9}" --out "$out/pimc_top"
step ir_sum python3 scripts/check_ir_sum.py "$out/pimc_branch/report.json" "$out/pimc_top/report.json"
# flat timing on the netlists and the per-corner extraction that signoff run wrote for each level
for corner in slow fast; do
  rc=$([ "$corner" = slow ] && echo SS || echo FF)
  step "flat_timing_$corner" python3 scripts/flat_timing/run.py --corners "$corner" \
    --branch-netlist "$out/pimc_branch/layout/final.v" --top-netlist "$out/pimc_top/layout/final.v" \
    --branch-spef "$out/pimc_branch/parasitics/$rc.spef" --top-spef "$out/pimc_top/parasitics/$rc.spef" \
    --out "build/own_checks/flat_timing_$corner"
done
step slvt python3 scripts/check_slvt.py
step floorplan python3 scripts/check_floorplan.py
step scan_shift python3 scripts/scan_shift/run.py
step reset_xcheck python3 scripts/reset_xcheck/run.py

# the ECO design: the partition's stage on the frozen database, the [frozen] table of its sign-off
# configuration written from the stage's changes (unchanged when the frozen database is rebuilt
# alike), the top's GDS merged with it, both levels' sign-off, and the own checks on the ECO netlists
if [ "${SIGNOFF_SKIP_ECO:-0}" != 1 ]; then
  eco_branch=build/eco/flow/results/asap7/pimc_branch/eco
  eco_top=build/flow/results/asap7/pimc_top/eco
  step eco_flow make eco eco-except top-eco
  step signoff_pimc_branch_eco signoff run signoff/pimc_branch_eco.toml "${record[@]}" -j "${SIGNOFF_TOP_JOBS:-9}" \
    --out "$out/pimc_branch_eco"
  step signoff_pimc_top_eco signoff run signoff/pimc_top_eco.toml "${record[@]}" -j "${SIGNOFF_TOP_JOBS:-9}" \
    --out "$out/pimc_top_eco"
  step frozen_bench_eco signoff run signoff/pimc_branch_frozen_bench.toml --only bench,gatesim \
    --out "$out/pimc_branch_frozen_bench"
  step ir_sum_eco python3 scripts/check_ir_sum.py "$out/pimc_branch_eco/report.json" "$out/pimc_top_eco/report.json" \
    --out build/own_checks/ir_sum_eco
  for corner in slow fast; do
    rc=$([ "$corner" = slow ] && echo SS || echo FF)
    step "flat_timing_eco_$corner" python3 scripts/flat_timing/run.py --corners "$corner" \
      --branch-netlist "$out/pimc_branch_eco/layout/final.v" --top-netlist "$out/pimc_top_eco/layout/final.v" \
      --branch-spef "$out/pimc_branch_eco/parasitics/$rc.spef" --top-spef "$out/pimc_top_eco/parasitics/$rc.spef" \
      --out "build/own_checks/flat_timing_eco_$corner"
  done
  step slvt_eco python3 scripts/check_slvt.py --branch "$eco_branch/6_final.v" --top "$eco_top/6_final.v" \
    --out build/own_checks/slvt_eco
  step scan_shift_eco python3 scripts/scan_shift/run.py --branch-netlist "$eco_branch/6_final.v" \
    --top-netlist "$eco_top/6_final.v" --build build/own_sim/scan_shift_eco
  step reset_xcheck_eco python3 scripts/reset_xcheck/run.py \
    --branch-netlist build/eco/flow/results/asap7/pimc_branch/eco_synth/1_2_yosys.v --build build/own_sim/reset_xcheck_eco
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
