#!/usr/bin/env bash
# run each CI step, count passes and failures, fail on any failure
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "$log"
  fi
  tail -n 3 "$log" | sed 's/^/    /'
}


step lock signoff lock
step model_checks python3 model/checks.py
step vectors_stable bash scripts/check_vectors_stable.sh
step branch_function signoff run signoff/pimc_branch.toml --only lock,design,bench,mutants --out build/signoff/ci_branch
step top_function signoff run signoff/pimc_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top
step branch_place make branch-place
step branch_early signoff run signoff/pimc_branch.toml --early "$(make -s branch-placed-odb)" --out build/signoff/ci_branch_early
step top_synth make top-synth
step top_early signoff run signoff/pimc_top.toml --early "$(make -s top-early-input)" --out build/signoff/ci_top_early
step floorplan_check python3 scripts/check_floorplan.py

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
