#!/usr/bin/env bash
# Macro pin diode test on a placed database

set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
odb=${1:-$repo/build/flow/results/ihp-sg13g2/chimaera_ecc/base/3_place.odb}
[ -s "$odb" ] || { echo "MACRO DIODES TEST FAIL: database missing: $odb"; exit 1; }
log=${TEST_DIR:-$repo/build/tests/macro_diodes}/check.log
mkdir -p "$(dirname "$log")"
TEST_ODB=$odb openroad -no_init -exit -threads 4 "$repo/tests/macro_diodes/check.tcl" > "$log" 2>&1
status=$?
grep -E "^case |FLW-103|MACRO DIODES TEST|^Error" "$log"
[ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "MACRO DIODES TEST PASS" ]
