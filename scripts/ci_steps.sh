#!/usr/bin/env bash
# run each CI step, count passes and failures, fail on any failure
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

report() {
  local name=$1
  local status=$2
  local seconds=$3
  local log=build/ci/$name.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s)"
    tail -n 40 "$log"
  fi
  tail -n 3 "$log" | sed 's/^/    /'
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# the partition's flow runs beside the function checks, on its own BRANCH_CORES threads (flow/flow.mk)
place_start=$SECONDS
make branch-place >build/ci/branch_place.log 2>&1 &
place_pid=$!

step lock signoff lock
step model_checks python3 model/checks.py
step bridge_reset python3 tests/unit/bridge/run_bridge.py
step vectors_stable bash scripts/check_vectors_stable.sh
step branch_function signoff run signoff/pimc_branch.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_branch
step top_function signoff run signoff/pimc_top.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_top
step top_synth make top-synth
step top_early signoff run signoff/pimc_top.toml --early "$(make -s top-early-input)" --out build/signoff/ci_top_early

wait $place_pid
report branch_place $? $((SECONDS - place_start))
step branch_early signoff run signoff/pimc_branch.toml --early "$(make -s branch-placed-odb)" --out build/signoff/ci_branch_early
step floorplan_check python3 scripts/check_floorplan.py

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
