#!/usr/bin/env bash
# Strict antenna verdict tests

set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${TEST_DIR:-$repo/build/tests/antenna_strict}
rm -rf "$work"
mkdir -p "$work"
failures=0

# Check that the summary of a report ends as expected
expect() {
  local name=$1 ratio=$2 status=$3 pattern=$4
  echo "case $name: one marker of ratio $ratio"
  python3 "$repo/tests/antenna_strict/make_report.py" "$work/$name.lyrdb" "$ratio" > /dev/null || exit 1
  echo x > "$work/$name.gds"
  ANTENNA_REPORT=$work/$name.lyrdb "$repo/scripts/antenna_strict.sh" "$work/$name.gds" "$work/$name" 1 > "$work/$name.log" 2>&1
  local actual=$?
  local last
  last=$(tail -n 1 "$work/$name.log")
  if [ "$actual" -eq "$status" ] && [[ $last =~ $pattern ]]; then
    echo "  pass: status $actual, $last"
  else
    echo "  FAIL: status $actual (expected $status), last line '$last', see $work/$name.log"
    failures=$((failures + 1))
  fi
}

expect over 260 1 '^ANTENNA STRICT FAIL: 1 markers on 1 gate shapes, 1 over 220'
expect within 210 0 '^ANTENNA STRICT PASS: 1 markers on 1 gate shapes, 0 over 220'

echo "$((2 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
