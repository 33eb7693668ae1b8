#!/usr/bin/env bash
# make signoff's outcome (PASS, OPEN, FAIL) with stand-in steps
#
# Runs scripts/signoff_release.sh once for each case of tests/cases/signoff_outcome/*.steps, with the
# case's stand-in commands in place of the real steps (SIGNOFF_STEPS), and compares the last line
# ('make signoff: OUTCOME') and the exit status with the case's '# expect: OUTCOME STATUS' line, and
# the output with each '# expect-output: TEXT' line. No real sign-off, tool or build folder is
# touched: logs go to the scratch folder. Fails if any case differs.
#
#   tests/signoff_outcome/run.sh                       the repository's script
#   SIGNOFF_SCRIPT=PATH tests/signoff_outcome/run.sh   another copy (e.g. a broken one, to see this fail)
#   OUTCOME_SCRATCH=DIR                                scratch folder (default build/signoff_outcome)

set -uo pipefail
cd "$(dirname "$0")/../.."
script=${SIGNOFF_SCRIPT:-scripts/signoff_release.sh}
scratch=${OUTCOME_SCRATCH:-build/signoff_outcome}
cases=$PWD/tests/cases/signoff_outcome
mkdir -p "$scratch" || exit 1

passed=0
wrong=()
for case_file in "$cases"/[0-9]*.steps; do
  name=$(basename "$case_file" .steps)
  read -r expected expected_status < <(sed -n 's/^# expect: //p' "$case_file")
  if [ -z "${expected:-}" ] || [ -z "${expected_status:-}" ]; then
    echo "$name: no '# expect: OUTCOME STATUS' line"
    wrong+=("$name")
    continue
  fi
  case_dir=$scratch/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  env SIGNOFF_STEPS="$case_file" OUTCOME_CASES="$cases" OUTCOME_CASE_DIR="$case_dir" THREADS=1 \
    "$script" > "$case_dir/output.txt" 2>&1
  status=$?
  last=$(tail -1 "$case_dir/output.txt")
  outcome=$(sed -n 's/^make signoff: \([A-Z]*\).*/\1/p' <<< "$last")

  problems=()
  [ "$outcome" = "$expected" ] || problems+=("outcome ${outcome:-none} (last line: $last)")
  [ "$status" = "$expected_status" ] || problems+=("exit status $status")
  while IFS= read -r text; do
    grep -qF -- "$text" "$case_dir/output.txt" || problems+=("no line with '$text'")
  done < <(sed -n 's/^# expect-output: //p' "$case_file")

  if [ ${#problems[@]} -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok     $name: $expected, exit $status: $last"
  else
    wrong+=("$name")
    echo "WRONG  $name: expected $expected, exit $expected_status; got:"
    printf '         %s\n' "${problems[@]}"
    echo "         output: $case_dir/output.txt"
  fi
done

echo "signoff outcome: $passed passed, ${#wrong[@]} wrong${wrong[*]:+ (${wrong[*]})}"
[ ${#wrong[@]} -eq 0 ]
