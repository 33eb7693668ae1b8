#!/usr/bin/env bash
# Spare pool check on a good database and broken copies
#
#   tests/spares/run.sh GOOD_ODB [SCAN_CHAINS]   chain file defaults to scan_chains.txt beside the database
#   SPARE_SCRATCH=DIR                            scratch folder (default build/spare_test)
#   SPARE_CHECK=PATH                             another copy of the check (e.g. a broken one, to see this fail)
#
# Each tests/cases/spares/*.tcl makes a broken copy of the good database and names the FAIL rules that
# the check must print on it (expect-fail), those it may print besides (allow-fail) and a report line
# whose number must grow over the good run's (worse).

set -uo pipefail
cd "$(dirname "$0")/../.."
good=${1:-}
chains=${2:-$(dirname "${good:-.}")/scan_chains.txt}
scratch=${SPARE_SCRATCH:-build/spare_test}
check_script=${SPARE_CHECK:-scripts/check_spares.tcl}
cases=tests/cases/spares
# A rough placement can miss the release rules, so the good database may fail these and no others
release_rules="counters cover share"

if [ -z "$good" ] || [ ! -f "$good" ] || [ ! -f "$chains" ]; then
  echo "usage: tests/spares/run.sh GOOD_ODB [SCAN_CHAINS]"
  echo "spare pool test: FAIL, no database or chain file (${good:-none}, $chains)"
  exit 1
fi
mkdir -p "$scratch" || exit 1
echo "good database $good"
echo "scan chains   $chains"
echo "check         $check_script"
echo "scratch       $scratch"

passed=0
wrong=()

# Run the check on a database with its chain file and judge setting
run_check() {
  local name=$1 odb=$2 chain_file=$3 judge=$4
  mkdir -p "$scratch/$name"
  local start=$SECONDS
  env CHECK_ODB="$odb" CHECK_CHAINS="$chain_file" SPARE_JUDGE="$judge" \
    openroad -no_init -exit -threads 4 "$check_script" > "$scratch/$name/check.log" 2>&1
  echo $? > "$scratch/$name/status"
  echo "       $name: check ran in $((SECONDS - start)) s, exit $(cat "$scratch/$name/status")"
}

status_of() { cat "$scratch/$1/status"; }
last_line() { tail -1 "$scratch/$1/check.log"; }
rules_of() { sed -n 's/^FAIL: \([a-z]*\):.*/\1/p' "$scratch/$1/check.log" | sort -u | tr '\n' ' ' | sed 's/ $//'; }
number_after() { grep -F -- "$2" "$scratch/$1/check.log" | head -1 | sed 's/.*: *//; s/[^0-9.].*//'; }

# Record a case's verdict
verdict() {
  local name=$1
  shift
  if [ $# -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok     $name: $(last_line "$name")"
  else
    wrong+=("$name")
    echo "WRONG  $name:"
    printf '         %s\n' "$@"
    echo "         log: $scratch/$name/check.log"
  fi
}

# Check the good database, judged
run_check good "$good" "$chains" 1
problems=()
good_rules=$(rules_of good)
case "$(status_of good) $(last_line good)" in
  "0 SPARE POOL PASS"*) ;;
  "1 SPARE POOL FAIL"*)
    [ -n "$good_rules" ] || problems+=("FAIL line without a FAIL rule line")
    for rule in $good_rules; do
      [[ " $release_rules " == *" $rule "* ]] || problems+=("fails rule $rule, which is no release rule")
    done ;;
  *) problems+=("exit $(status_of good), last line: $(last_line good)") ;;
esac
[ -n "$good_rules" ] && echo "       good: fails the release rules $good_rules only, as a rough placement may"
verdict good "${problems[@]}"

# Check it again with the release rules reported only
run_check good_unjudged "$good" "$chains" 0
problems=()
[ "$(status_of good_unjudged)" = 0 ] || problems+=("exit $(status_of good_unjudged)")
[[ "$(last_line good_unjudged)" == "SPARE POOL PASS"* ]] || problems+=("last line: $(last_line good_unjudged)")
verdict good_unjudged "${problems[@]}"

# Break a copy with each fixture and check it
for fixture in "$cases"/[0-9]*.tcl; do
  name=$(basename "$fixture" .tcl)
  expected=$(sed -n 's/^# expect-fail: //p' "$fixture")
  allowed=$(sed -n 's/^# allow-fail: //p' "$fixture")
  worse=$(sed -n 's/^# worse: //p' "$fixture")
  mkdir -p "$scratch/$name"
  cp "$chains" "$scratch/$name/scan_chains.txt"
  rm -f "$scratch/$name/broken.odb"
  echo "       $name: making the broken copy"
  if ! env FIXTURE_IN_ODB="$good" FIXTURE_OUT_ODB="$scratch/$name/broken.odb" \
      FIXTURE_CHAINS="$scratch/$name/scan_chains.txt" \
      openroad -no_init -exit -threads 4 "$fixture" > "$scratch/$name/fixture.log" 2>&1 ||
      [ ! -f "$scratch/$name/broken.odb" ]; then
    verdict "$name" "the fixture failed, see $scratch/$name/fixture.log"
    continue
  fi
  grep -E '^(Removing|Removed|Opening|Moving)' "$scratch/$name/fixture.log" | sed 's/^/       /'
  run_check "$name" "$scratch/$name/broken.odb" "$scratch/$name/scan_chains.txt" 1
  problems=()
  rules=$(rules_of "$name")
  [ -n "$expected" ] || problems+=("the fixture names no expect-fail rule")
  [ "$(status_of "$name")" = 1 ] || problems+=("exit $(status_of "$name")")
  [[ "$(last_line "$name")" == "SPARE POOL FAIL"* ]] || problems+=("last line: $(last_line "$name")")
  for rule in $expected; do
    [[ " $rules " == *" $rule "* ]] || problems+=("no FAIL line of rule $rule")
  done
  for rule in $rules; do
    [[ " $expected $allowed $good_rules " == *" $rule "* ]] || problems+=("unexpected FAIL rule $rule")
  done
  if [ -n "$worse" ]; then
    before=$(number_after good "$worse")
    after=$(number_after "$name" "$worse")
    if [ -z "$before" ] || [ -z "$after" ]; then
      problems+=("no line '$worse' in both logs")
    elif ! awk -v before="$before" -v after="$after" 'BEGIN { exit !(after > before) }'; then
      problems+=("'$worse' $after, not more than the good run's $before")
    else
      echo "       $name: $worse $before before, $after after"
    fi
  fi
  echo "       $name: FAIL rules $rules (expected $expected${allowed:+, allowed $allowed})"
  grep '^FAIL: ' "$scratch/$name/check.log" | head -3 | sed 's/^/       /'
  verdict "$name" "${problems[@]}"
done

# Check that the check fails when it cannot read its inputs
run_check missing_database "$scratch/missing_database/none.odb" "$chains" 1
problems=()
[ "$(status_of missing_database)" = 1 ] || problems+=("exit $(status_of missing_database)")
grep -q '^FAIL: read: ' "$scratch/missing_database/check.log" || problems+=("no FAIL read line")
[[ "$(last_line missing_database)" == "SPARE POOL FAIL"* ]] || problems+=("last line: $(last_line missing_database)")
verdict missing_database "${problems[@]}"

mkdir -p "$scratch/unreadable_chains"
sed '3i chain 0 group zero length 1' "$chains" > "$scratch/unreadable_chains/scan_chains.txt"
run_check unreadable_chains "$good" "$scratch/unreadable_chains/scan_chains.txt" 1
problems=()
[ "$(status_of unreadable_chains)" = 1 ] || problems+=("exit $(status_of unreadable_chains)")
grep -q '^FAIL: read: ' "$scratch/unreadable_chains/check.log" || problems+=("no FAIL read line")
[[ "$(last_line unreadable_chains)" == "SPARE POOL FAIL"* ]] || problems+=("last line: $(last_line unreadable_chains)")
verdict unreadable_chains "${problems[@]}"

echo "spare pool test: $passed passed, ${#wrong[@]} wrong${wrong[*]:+ (${wrong[*]})}"
[ ${#wrong[@]} -eq 0 ]
