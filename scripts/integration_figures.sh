#!/usr/bin/env bash
# Integration guide figures

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FIGURES FAIL $*" >&2
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: $0 BUILD_DIR [VARIANT]"
build=${1%/}
variant=${2:-eco}
start=$SECONDS
for tool in openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Check every input before the timing runs
results=$build/flow/results/ihp-sg13g2/chimaera_ecc/$variant
# SIGNOFF_NAME=chimaera_ecc_clear reads release 1.1's sign-off
signoff=$build/signoff/${SIGNOFF_NAME:-chimaera_ecc}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
stdcell=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell
inputs=(
  "$results/6_final.odb" "$results/6_final.def" "$results/scan_chains.txt"
  "$signoff/report.json" "$signoff/parasitics/slow_1p08V_125C.spef" "$signoff/parasitics/fast_1p32V_m40C.spef"
  "$signoff/gatesim/final/run.test=mbist.seed1.log" "$signoff/gatesim/final/run.test=dr5.seed1.log"
  "$build/ir/func_VDD.csv" "$build/ir/func_VSS.csv" constraints/func.sdc
  "${stdcell}_slow_1p08V_125C.lib" "${stdcell}_fast_1p32V_m40C.lib" "${sram}_slow_1p08V_125C.lib" "${sram}_fast_1p32V_m55C.lib"
)
for mode in func shift; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    inputs+=("$signoff/timing/$mode/$corner/sta.tsv")
  done
done
for check in scan_chains scan_shift four_state hold_buffers tm2_spacing ir_drop; do
  inputs+=("$build/own_checks/$check.log")
done
# The spare pool check runs only on a layout with spare cells (integration_figures.py reads why not)
if [ ! -s "$build/own_checks/spare_pool.log" ]; then
  inputs+=("$build/signoff_logs/own_checks.log")
fi
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing or empty: $file"
done

# Accept an empty pending list, which a signed-off layout has
[ -f signoff/pending ] || fail "missing: signoff/pending"
echo "figures: inputs of $build, variant $variant, are present"

# Refuse a layout or constraints other than the ones that sign-off ran on, because the timing
# runs would then not reproduce its clock arrivals
python3 - "$signoff/report.json" "$results/6_final.odb" "$variant" << 'EOF' || fail "the inputs differ from the sign-off run's"
import glob, hashlib, json, sys
report, odb, variant = sys.argv[1:]
inputs = json.load(open(report)).get("inputs", {})
digest = lambda path: hashlib.sha256(open(path, "rb").read()).hexdigest()
recorded = [value for key, value in inputs.items() if key.endswith(f"/{variant}/6_final.odb")]
if len(recorded) != 1:
    sys.exit(f"sign-off lists no 6_final.odb of variant {variant} among its inputs")
if recorded[0] != digest(odb):
    sys.exit(f"{odb} is not the database that sign-off ran on")
files = sorted(glob.glob("constraints/*.sdc"))
checked = [path for path in files if path in inputs]
if "constraints/func.sdc" not in checked:
    sys.exit("sign-off lists no constraints/func.sdc among its inputs")
for path in checked:
    if inputs[path] != digest(path):
        sys.exit(f"{path} differs from the one that sign-off ran on")
print(f"figures: {odb} and {len(checked)} constraint files are the ones sign-off ran on")
EOF

# Run one timing process a corner, both at once, each on one thread
work=${FIGURES_WORK:-$(mktemp -d "${TMPDIR:-/tmp}/figures.XXXXXX")}
mkdir -p "$work" || fail "cannot make $work"
# The kit characterizes the macro's fast corner at -55 C only
declare -A macro_lib=([slow_1p08V_125C]="${sram}_slow_1p08V_125C.lib" [fast_1p32V_m40C]="${sram}_fast_1p32V_m55C.lib")
pids=()
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  echo "figures: timing session at $corner, log $work/$corner.log"
  FIGURES_ODB=$results/6_final.odb FIGURES_SPEF=$signoff/parasitics/$corner.spef \
    FIGURES_LIBS="${stdcell}_$corner.lib ${macro_lib[$corner]}" \
    openroad -no_splash -no_init -threads 1 -exit scripts/integration_timing.tcl > "$work/$corner.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  grep -q '^FIGURES SESSION DONE$' "$work/$corner.log" || status=1
  grep '^FIGURES FAIL' "$work/$corner.log" >&2
done
[ $status -eq 0 ] || fail "a timing session failed, see $work"
echo "figures: timing sessions done in $((SECONDS - start)) s"

# Collect the figures
python3 scripts/integration_figures.py "$build" "$variant" "$work/slow_1p08V_125C.log" "$work/fast_1p32V_m40C.log" \
  signoff/pending || fail "figures of $build are incomplete"
echo
echo "FIGURES PASS $build, variant $variant, in $((SECONDS - start)) s"
