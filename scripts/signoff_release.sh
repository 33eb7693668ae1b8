#!/usr/bin/env bash
# Sign-off of the final layout

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
side_threads=${SIDE_THREADS:-4}
results=build/flow/results/ihp-sg13g2/chimaera_ecc/eco
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"

# Run one step with its log, and print its verdict line
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name started"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "=== $name ended in $(((SECONDS - start) / 60)) min with status $status: $(tail -1 "$logs/$name.log")"
  return $status
}

# The release run is the only sign-off run. The tool refuses --record together with --release
# ("CI and releases compare figures with the record; write it in a run of your own"), and a release
# run repeats every check of a plain run, so the record is written beforehand by make signoff-record
# on the same commit's layout and committed, and the release's record check compares with it. The
# own checks run beside it, since they read only the final layout.
status=0
step own_checks env FLOW_RESULTS=$results scripts/own_checks.sh &
own_checks_pid=$!
step release signoff run signoff/chimaera_ecc.toml -j "$threads" --release \
  --out build/signoff/chimaera_ecc || status=1
wait $own_checks_pid || status=1

# Prove the final netlist equivalent to release 1.1's RTL as synthesized at its release. The run's
# output is kept whole and read afterwards: in run r36 a 'grep -q' on the pipe ended at the PASS line,
# the tee before it then died of SIGPIPE, and the step reported status 141 on a proof that passed.
equiv_1v1() {
  local out=$logs/equiv_1v1.out
  signoff run signoff/chimaera_ecc_1v1_equiv.toml --only equiv -j "$threads" \
    --out build/signoff/chimaera_ecc_1v1_equiv > "$out" 2>&1
  local status=$?
  cat "$out"
  [ $status -eq 0 ] && grep -q '^PASS  equiv' "$out"
}
step equiv_1v1 equiv_1v1 || status=1

# Compare the shift groups' mean clock arrivals from the sign-off's figures
step shift_spacing python3 scripts/check_shift_spacing.py build/signoff/chimaera_ecc/report.json || status=1

# Break the clock network down by part from the sign-off's database and parasitics, and check the
# core_clk registers' spread at slow from its path tables
step clock_breakdown make --no-print-directory clock-breakdown BREAKDOWN_SIGNOFF=build/signoff/chimaera_ecc || status=1
step clock_spread python3 scripts/check_clock_spread.py build/clock_breakdown || status=1

# Print the verdicts
for name in release own_checks equiv_1v1 shift_spacing clock_breakdown clock_spread; do
  echo "$name: $(tail -1 "$logs/$name.log" 2>/dev/null || echo did not run)"
done
echo "make signoff: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
[ $status -eq 0 ]
