#!/usr/bin/env bash
# Sign-off of both levels on their final databases: signoff run on each, then the own checks of
# scripts/README.rst. Every step runs; the script fails when any step fails. A signoff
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

# the partition's sign-off runs beside the top's flow
step signoff_pimc_branch signoff run signoff/pimc_branch.toml "${record[@]}" -j "${SIGNOFF_BRANCH_JOBS:-5}" \
  --out "$out/pimc_branch" &
branch_pid=$!

# The top's global route stops now and then with GRT-0228 (an edge usage of 65534) on a placement
# that routes on another try (top trial 4, closing run 3), so the top's flow gets one more try after
# that message alone.
if [ "${SIGNOFF_SKIP_TOP_FLOW:-0}" != 1 ]; then
  step top_flow make top-final top-bumps TOP_CORES="${TOP_CORES:-8}" || \
    { grep -q GRT-0228 build/flow/logs/asap7/pimc_top/base/5_1_grt.log 2>/dev/null && \
      step top_flow_again make top-final top-bumps TOP_CORES="${TOP_CORES:-8}"; }
fi
wait "$branch_pid"

step signoff_pimc_top signoff run signoff/pimc_top.toml "${record[@]}" -j "${SIGNOFF_TOP_JOBS:-6}" \
  --out "$out/pimc_top"

# own checks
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

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
