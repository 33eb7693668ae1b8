#!/usr/bin/env bash
# IR check's layer resistances from the kit's technology LEF
#
# The check must stop on a LEF that leaves out a routing or cut layer's resistance, and must read the
# kit's own LEF without complaint. No database is needed: the LEF is read before the first stage, and
# the stand-in database (/dev/null) then stops the sources stage.

set -uo pipefail
cd "$(dirname "$0")/../.."
lef=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
[ -f "$lef" ] || { echo "ir layers test: FAIL, no $lef"; exit 1; }
command -v openroad > /dev/null || { echo "ir layers test: FAIL, no openroad"; exit 1; }
wrong=0

# Run the check on one LEF and compare its last line
run_case() {
  local name=$1 case_lef=$2 expected=$3
  local last
  last=$(CHECK_IR_DIR="$scratch/out_$name" CHECK_ODB=/dev/null CHECK_IR_TECH_LEF="$case_lef" \
    timeout 120 openroad -no_init -exit scripts/check_ir.tcl 2>&1 | tail -1)
  if [ "$last" = "$expected" ]; then
    echo "ok     $name: $last"
  else
    echo "WRONG  $name: $last"
    echo "       expected: $expected"
    wrong=$((wrong + 1))
  fi
}

# Drop one layer's resistance line from a copy of the kit's LEF
without() {
  local layer=$1 pattern=$2 out=$scratch/without_$1.lef
  sed "/^LAYER $layer\$/,/^END $layer\$/{/$pattern/d}" "$lef" > "$out"
  if cmp -s "$lef" "$out"; then
    echo "ir layers test: FAIL, $layer has no line matching $pattern in $lef"
    exit 1
  fi
  echo "$out"
}

run_case metal3_sheet "$(without Metal3 'RESISTANCE RPERSQ')" \
  "IR FAIL: $scratch/without_Metal3.lef gives no resistance for layer Metal3"
run_case via2_cut "$(without Via2 '^ *RESISTANCE ')" \
  "IR FAIL: $scratch/without_Via2.lef gives no resistance for layer Via2"
run_case topmetal2_sheet "$(without TopMetal2 'RESISTANCE RPERSQ')" \
  "IR FAIL: $scratch/without_TopMetal2.lef gives no resistance for layer TopMetal2"
run_case kit "$lef" "IR FAIL: the sources stage did not complete: child process exited abnormally"

echo "ir layers test: $((4 - wrong)) passed, $wrong wrong"
[ "$wrong" -eq 0 ]
