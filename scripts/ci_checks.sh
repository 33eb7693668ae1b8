#!/usr/bin/env bash
# Checks of every landing

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one named check and count its result
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Fail a sign-off run unless its verdict line is the expected one
signoff_verdict() {
  local expected=$1
  shift
  local log
  log=$(mktemp)
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -1 "$log" | grep -q "^SIGNOFF $expected" && [ "$status" -eq 0 ]
}

# Compare regenerated files with the committed ones
generated_unchanged() {
  (cd model && python3 base_matrix.py && python3 gen_cases.py) || return 1
  python3 scripts/spare_modules.py constraints/chimaera_ecc_pins.def flow/spare_modules.txt || return 1
  git diff --exit-code --stat -- rtl/ldpc_base_pkg.sv tests/cases flow/spare_modules.txt
}

check model_selftest bash -c 'cd model && python3 selftest.py'
check signoff_outcome tests/signoff_outcome/run.sh
check clock_spread_check tests/clock_spread/run.sh
check drc_windows_test tests/drc_windows/run.sh
check antenna_strict_test tests/antenna_strict/run.sh
check generated_files generated_unchanged

check signoff_function signoff_verdict PARTIAL run signoff/chimaera_ecc.toml --only lock,design,bench,mutants,coverage \
  -j "$threads" --out build/signoff/ci_function
check unit_benches make --no-print-directory units
check flow_to_placement make flow-place NUM_CORES="$threads"
check placed_design make flow-check NUM_CORES="$threads"
check ir_layers tests/ir_layers/run.sh
check macro_diodes_test tests/macro_diodes/run.sh build/flow/results/ihp-sg13g2/chimaera_ecc/base/3_place.odb
check signoff_early signoff_verdict PARTIAL run signoff/chimaera_ecc.toml \
  --early build/flow/results/ihp-sg13g2/chimaera_ecc/base/3_place.odb -j "$threads" --out build/signoff/ci_early


# Release 1.3's spare cells, in a placement of their own (FLOW_VARIANT=spares, RELEASE_1V3=1)
spares=build/flow/results/ihp-sg13g2/chimaera_ecc/spares
check spares_placement make flow-place FLOW_VARIANT=spares RELEASE_1V3=1 NUM_CORES="$threads"
check spare_pool_placed env CHECK_ODB=$spares/3_place.odb CHECK_CHAINS=$spares/scan_chains.txt SPARE_JUDGE=1 \
  openroad -no_init -exit -threads 4 scripts/check_spares.tcl
check spare_pool_test tests/spares/run.sh $spares/3_place.odb $spares/scan_chains.txt

echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
