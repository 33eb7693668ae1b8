#!/usr/bin/env bash
# Sign-off of the final layout

# The last line is PASS, OPEN or FAIL, as sign-off's own verdicts. OPEN means that every failing
# step is an own check whose target has a row in signoff/pending, and it exits 0 as SIGNOFF OPEN
# does. SIGNOFF_STEPS replaces the steps' commands for tests/signoff_outcome only.

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
side_threads=${SIDE_THREADS:-4}
results=build/flow/results/ihp-sg13g2/chimaera_ecc/eco
logs=build/signoff_logs
pending=signoff/pending

# The machine and its load as the release part starts
machine_failed=()
scripts/machine.sh "signoff_release start" || machine_failed+=(start)

# The outcome table. A step passes with exit status 0 and a last log line that matches its pass
# line. It is OPEN only if it has a row here, exits with status 1, its last line matches its miss
# line (the check measured and missed its target, as opposed to not being able to measure), and
# that row stands in signoff/pending. Anything else is FAIL, so a step without a row here can never
# be OPEN.
steps=()
declare -A pass_line=() row=() miss_line=()
outcome() {
  steps+=("$1")
  pass_line[$1]=$2
  row[$1]=$3
  miss_line[$1]=$4
}
#       step             pass: status 0, last line         row in signoff/pending  miss: status 1, last line
outcome release         '^SIGNOFF PASS( |:|$)'             -                       -
outcome own_checks      '^[0-9]+ passed, 0 failed$'        -                       -
outcome shift_spacing   '^SHIFT_SPACING PASS '             own:shift_spacing       '^SHIFT_SPACING FAIL group means more than '
outcome clock_breakdown '^clock_breakdown: PASS '          -                       -
outcome clock_spread    '^CLOCK_SPREAD PASS '              own:clock_spread        '^CLOCK_SPREAD FAIL registers spread over '
outcome clock_reach     '^CLOCK REACH: '                   -                       -

# The steps' commands

# The release run is the only sign-off run. The tool refuses --record together with --release
# ("CI and releases compare figures with the record; write it in a run of your own"), and a release
# run repeats every check of a plain run, so the record is written beforehand by make signoff-record
# on the same commit's layout and committed, and the release's record check compares with it. The
# own checks run beside it, since they read only the final layout.
run_release() {
  signoff run signoff/chimaera_ecc.toml -j "$threads" --release --out build/signoff/chimaera_ecc
}
run_own_checks() {
  env FLOW_RESULTS=$results scripts/own_checks.sh
}

# Compare the shift groups' mean clock arrivals from the sign-off's figures
run_shift_spacing() {
  python3 scripts/check_shift_spacing.py build/signoff/chimaera_ecc/report.json
}

# Break the clock network down by part from the sign-off's database and parasitics, and check the
# core_clk registers' spread at slow from its path tables
run_clock_breakdown() {
  make --no-print-directory clock-breakdown BREAKDOWN_SIGNOFF=build/signoff/chimaera_ecc
}
run_clock_spread() {
  python3 scripts/check_clock_spread.py build/clock_breakdown
}

# Report the clock nets that reach far or cross the macro columns, beside the spread
run_clock_reach() {
  make --no-print-directory clock-reach
}

# Stand-in commands of tests/signoff_outcome, read before anything is removed
if [ -n "${SIGNOFF_STEPS:-}" ]; then
  echo "STAND-IN STEPS from $SIGNOFF_STEPS: this is no sign-off"
  # shellcheck source=/dev/null
  source "$SIGNOFF_STEPS" || { echo "make signoff: FAIL (cannot read $SIGNOFF_STEPS)"; exit 1; }
fi

rm -rf "$logs"
mkdir -p "$logs"

# Run one step with its log, keep its exit status beside the log, and print its verdict line. The
# step runs in a subshell that redirects its own output: bash reports a background job killed by a
# signal on whatever stderr is redirected at that moment, and would thus write it into the log of the
# step running in front (as its last line, read as that step's verdict).
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name started"
  ( "$@" ) > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status" > "$logs/$name.status"
  echo "=== $name ended in $(((SECONDS - start) / 60)) min with status $status: $(tail -1 "$logs/$name.log")"
  return $status
}

# Each step runs whatever the others gave; the outcome below reads their logs and statuses
step own_checks run_own_checks &
own_checks_pid=$!
step release run_release
wait $own_checks_pid
step shift_spacing run_shift_spacing
step clock_breakdown run_clock_breakdown
step clock_spread run_clock_spread
step clock_reach run_clock_reach

# The machine and its load as the release part ends
scripts/machine.sh "signoff_release end" || machine_failed+=(end)

# The reason of a row of signoff/pending, or status 1 if no row has that key
pending_reason() {
  [ -f "$pending" ] || return 1
  awk -v key="$1" '$1 == key { sub(/^[^ \t]+[ \t]*/, ""); print ($0 == "" ? "(no reason given)" : $0); found = 1; exit }
                   END { exit !found }' "$pending"
}

# Print each step's verdict, then the outcome
failed=()
open=()
open_lines=()
notes=()
for name in "${steps[@]}"; do
  log=$logs/$name.log
  if [ ! -f "$logs/$name.status" ] || [ ! -f "$log" ]; then
    echo "$name: FAIL: did not run"
    failed+=("$name")
    continue
  fi
  status=$(cat "$logs/$name.status")
  last=$(tail -1 "$log")
  if [ "$status" = 0 ] && grep -Eq -- "${pass_line[$name]}" <<< "$last"; then
    echo "$name: PASS: $last"
    if [ "${row[$name]}" != - ] && pending_reason "${row[$name]}" > /dev/null; then
      notes+=("note: row ${row[$name]} stands in $pending but $name passed: remove the row")
    fi
  elif [ "$status" = 1 ] && [ "${row[$name]}" != - ] && grep -Eq -- "${miss_line[$name]}" <<< "$last"; then
    if reason=$(pending_reason "${row[$name]}"); then
      echo "$name: OPEN (${row[$name]}): $last"
      open+=("${row[$name]}")
      open_lines+=("open: ${row[$name]}  $reason")
    else
      echo "$name: FAIL (missed, and no row ${row[$name]} in $pending): $last"
      failed+=("$name")
    fi
  elif [ -z "$last" ]; then
    echo "$name: FAIL (status $status): printed nothing"
    failed+=("$name")
  else
    echo "$name: FAIL (status $status): $last"
    failed+=("$name")
  fi
done
# A step that ran but has no entry in the table cannot be judged
for status_file in "$logs"/*.status; do
  [ -e "$status_file" ] || continue
  name=$(basename "$status_file" .status)
  if [ -z "${pass_line[$name]+set}" ]; then
    echo "$name: FAIL: ran, but has no entry in the outcome table of $0"
    failed+=("$name")
  fi
done
for side in "${machine_failed[@]}"; do
  echo "machine: FAIL: scripts/machine.sh could not read the machine at the $side"
  failed+=("machine_$side")
done
for line in "${notes[@]}" "${open_lines[@]}"; do
  echo "$line"
done
[ -n "${SIGNOFF_STEPS:-}" ] && echo "STAND-IN STEPS from $SIGNOFF_STEPS: this is no sign-off"

if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: FAIL (failed: ${failed[*]}${open[*]:+; open: ${open[*]}})"
  exit 1
elif [ ${#open[@]} -gt 0 ]; then
  echo "make signoff: OPEN (pending: ${open[*]})"
  exit 0
fi
echo "make signoff: PASS"
exit 0
