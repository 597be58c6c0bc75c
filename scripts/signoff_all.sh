#!/usr/bin/env bash
# Sign-off of both levels on their final databases, frozen and ECO: signoff run on each, then the
# own checks of scripts/README.rst. Every step runs; the script fails when any step fails. A signoff
# verdict of OPEN (every failure listed in signoff/pending) counts as a pass of that step, FAIL or
# ERROR not.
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
results=$logs/results.txt
: >"$results"
eco=1
if [ "${SIGNOFF_SKIP_ECO:-0}" = 1 ]; then
  eco=0
fi

# one line a step in the results file, since the chains below run in subshells
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$logs/$name.log" 2>&1
  local status=$?
  local line
  if [ "$status" -eq 0 ]; then
    line="PASS $name ($((SECONDS - start)) s)"
  else
    line="FAIL $name ($((SECONDS - start)) s), see $logs/$name.log"
  fi
  echo "$line"
  tail -n 2 "$logs/$name.log" | sed 's/^/    /'
  echo "$line" >>"$results"
  return "$status"
}

# The partition's sign-off and the ECO stage need only the frozen partition, so they run beside
# the top's flow. The ECO partition's sign-off and the frozen bench on it follow the stage.
step signoff_pimc_branch signoff run signoff/pimc_branch.toml "${record[@]}" -j "${SIGNOFF_BRANCH_JOBS:-5}" \
  --out "$out/pimc_branch" &
branch_pid=$!

eco_pid=
if [ "$eco" = 1 ]; then
  (
    if ! step eco_flow make eco eco-except; then
      echo "FAIL signoff_pimc_branch_eco and frozen_bench_eco, not run after the ECO stage failed" | tee -a "$results"
      exit 1
    fi
    step signoff_pimc_branch_eco signoff run signoff/pimc_branch_eco.toml "${record[@]}" -j "${SIGNOFF_BRANCH_JOBS:-5}" \
      --out "$out/pimc_branch_eco"
    step frozen_bench_eco signoff run signoff/pimc_branch_frozen_bench.toml --only bench,gatesim \
      --out "$out/pimc_branch_frozen_bench"
  ) &
  eco_pid=$!
fi

# The top's global route stops now and then with GRT-0228 (an edge usage of 65534) on a placement
# that routes on another try (top trial 4, closing run 3), so the top's flow gets one more try after
# that message alone.
if [ "${SIGNOFF_SKIP_TOP_FLOW:-0}" != 1 ]; then
  step top_flow make top-final top-bumps TOP_CORES="${TOP_CORES:-8}" || \
    { grep -q GRT-0228 build/flow/logs/asap7/pimc_top/base/5_1_grt.log 2>/dev/null && \
      step top_flow_again make top-final top-bumps TOP_CORES="${TOP_CORES:-8}"; }
fi
wait "$branch_pid"

# the top's sign-off, and beside it the top's ECO GDS and sign-off once the ECO partition's own run
# has ended, since the top's levels check reads that run's report
step signoff_pimc_top signoff run signoff/pimc_top.toml "${record[@]}" -j "${SIGNOFF_TOP_JOBS:-6}" \
  --out "$out/pimc_top" &
top_pid=$!
if [ "$eco" = 1 ]; then
  wait "$eco_pid"
  if step top_eco_flow make top-eco; then
    step signoff_pimc_top_eco signoff run signoff/pimc_top_eco.toml "${record[@]}" -j "${SIGNOFF_TOP_JOBS:-6}" \
      --out "$out/pimc_top_eco"
  else
    echo "FAIL signoff_pimc_top_eco, not run after the top's ECO GDS failed" | tee -a "$results"
  fi
fi
wait "$top_pid"

# own checks of the frozen design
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

# own checks of the ECO design
if [ "$eco" = 1 ]; then
  eco_branch=build/eco/flow/results/asap7/pimc_branch/eco
  eco_top=build/flow/results/asap7/pimc_top/eco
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

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
