#!/bin/sh
# unit checks of the adaptation subsystem, a non-zero exit on any miss
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/adapt
status=0

"$HERE/build_givens.sh" > "$ROOT/build/unit_adapt/givens_build.log" 2>&1 || { echo "givens: build failed"; status=1; }
for seed in 1 2 3; do
  python3 "$HERE/givens_check.py" --updates 1500 --seed $seed || status=1
done

"$HERE/run_recip.sh" 30 16 24 31 || status=1

"$HERE/build_adapt.sh" 2 3 4 || { echo "adapt: build failed"; status=1; }
for taps in 2 3 4; do
  for seed in 1 3; do
    python3 "$HERE/adapt_check.py" --taps $taps --frames 8000 --seed $seed --gap-rate 0.15 --clear-rate 0.003 || status=1
  done
  python3 "$HERE/adapt_check.py" --taps $taps --frames 4000 --seed 2 --gap-rate 0 --clear-rate 0.002 || status=1
done

if [ $status -eq 0 ]; then
  echo "adapt unit checks: pass"
else
  echo "adapt unit checks: FAIL"
fi
exit $status
