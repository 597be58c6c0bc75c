#!/usr/bin/env bash
# the committed vector cases equal what the reference model writes now
set -euo pipefail
cd "$(dirname "$0")/.."
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
python3 model/gen_vectors.py --output "$out"
diff -r -x README.rst "$out" tests/cases
echo "vector cases match the model"
