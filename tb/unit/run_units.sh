#!/usr/bin/env bash
# Unit benches of the array, BCH and infrastructure units

set -uo pipefail
cd "$(dirname "$0")/../.."
failed=0

# Run each unit runner and count its result
for runner in "tb/unit/run_array_unit.sh" "python3 tb/unit/run_bch_units.py" "tb/unit/run_infra.sh"; do
  echo "=== $runner"
  if $runner; then
    echo "=== $runner: passed"
  else
    echo "=== $runner: FAILED"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ]
