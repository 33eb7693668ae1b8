#!/usr/bin/env bash
# Own checks of the final layout

set -uo pipefail
cd "$(dirname "$0")/.."
results=${FLOW_RESULTS:-build/flow/results/ihp-sg13g2/chimaera_ecc/base}
log_dir=${OWN_CHECKS_DIR:-build/own_checks}
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one named check, keep its log and count its result
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s: $(tail -1 "$log_dir/$name.log")"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s: $(tail -1 "$log_dir/$name.log")"
  fi
}

for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
  if [ ! -f "$results/$file" ]; then
    echo "missing $results/$file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

check scan_chains env CHECK_ODB="$results/6_final.odb" openroad -no_init -exit scripts/check_scan_chains.tcl
check scan_shift env GATE_DIR="${GATE_ROOT:-build/gate}/scan_shift" scripts/run_scan_shift.sh "$results/6_final.v" "$results/scan_chains.txt"
check four_state env GATE_DIR="${GATE_ROOT:-build/gate}/four_state" scripts/run_four_state.sh "$results/6_final.v"
check hold_buffers env CHECK_ODB="$results/6_final.odb" openroad -no_init -exit scripts/check_hold_buffers.tcl
check tm2_spacing "${PYTHON_EXE:-python3}" scripts/check_tm2_spacing.py "$results/6_final.gds"
check drc_windows "${PYTHON_EXE:-python3}" scripts/drc_windows.py "$results/6_final.gds" "${DRC_WINDOWS_DIR:-build/drc_windows}" --threads 4
check antenna_strict scripts/antenna_strict.sh "$results/6_final.gds" "${ANTENNA_DIR:-build/antenna_strict}" 4
check ir_drop env CHECK_IR_DIR="${IR_DIR:-build/ir}" CHECK_ODB="$results/6_final.odb" CHECK_SPEF="$results/6_final.spef" \
  openroad -no_init -exit scripts/check_ir.tcl

# Check the spare cells only where the flow added them (RELEASE_1V3=1, as in flow/config.mk)
if [ "${RELEASE_1V3:-0}" = 1 ]; then
  check spare_pool env CHECK_ODB="$results/6_final.odb" CHECK_CHAINS="$results/scan_chains.txt" SPARE_JUDGE="${SPARE_JUDGE:-1}" \
    openroad -no_init -exit -threads 4 scripts/check_spares.tcl
else
  echo "=== spare_pool: not run, because this layout has no spare cells (RELEASE_1V3=0)"
fi

echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
