#!/usr/bin/env bash
# Tap slit and window DRC tests

set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${TEST_DIR:-$repo/build/tests/drc_windows}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
failures=0

# Check that a command's last line matches
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  echo "case $name"
  "$@" > "$work/$name.log" 2>&1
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

# Make the tap layouts
"$python" "$repo/tests/drc_windows/make_tap.py" "$work/tap.gds" || exit 1
"$python" "$repo/tests/drc_windows/make_tap.py" "$work/covered.gds" covered || exit 1
cp "$work/tap.gds" "$work/slit.gds"

# An unslit tap breaks Slt.c.TM2
expect unslit 1 '^DRC WINDOWS FAIL 1 markers' "$python" "$repo/scripts/drc_windows.py" "$work/tap.gds" "$work/unslit" --taps-only
grep -q "maximal Slt.c.TM2: 1 at plate_0" "$work/unslit.log" || { echo "  FAIL: Slt.c.TM2 not named"; failures=$((failures + 1)); }

# The slits clear it, and a second pass draws the same slits
expect slits 0 '^TAP SLITS: 1 plates, 8 slits' "$python" "$repo/flow/tap_slits.py" "$work/slit.gds"
expect slits_again 0 '^TAP SLITS: 1 plates, 8 slits' "$python" "$repo/flow/tap_slits.py" "$work/slit.gds"
expect slit 0 '^DRC WINDOWS PASS 0 markers' "$python" "$repo/scripts/drc_windows.py" "$work/slit.gds" "$work/slit" --taps-only

# A plate covered with vias cannot be slit
expect covered 1 '^TAP SLITS FAIL: .* without room for a slit$' "$python" "$repo/flow/tap_slits.py" "$work/covered.gds"

# A missing layout is no pass
expect missing 1 '^DRC WINDOWS FAIL GDS missing' "$python" "$repo/scripts/drc_windows.py" "$work/none.gds" "$work/none" --taps-only

echo "$((6 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
