#!/usr/bin/env bash
# Gate-level scan shift check on the stitched netlist

set -uo pipefail

results=build/flow/results/ihp-sg13g2/chimaera_ecc/base
netlist=${1:-$results/6_final.v}
chains=${2:-$results/scan_chains.txt}
# Leave the arguments after the chain list for vvp (+seed1=N +seed2=N)
shift $(( $# > 2 ? 2 : $# ))
out=${GATE_DIR:-build/gate/scan_shift}
# Seconds allowed for each of the compile and the run
limit=${TIME_LIMIT:-600}
start=$SECONDS

fail() {
  echo "SCAN_SHIFT FAIL $*"
  exit 1
}

# Check the tools, the models, the netlist and the chain list
for tool in iverilog vvp timeout sed python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "$netlist" "$chains" "${models[@]}" tb/gate/scan_shift_tb.sv tb/gate/delayed_cells.v \
            tb/gate/scan_probes.py; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"
echo "scan_shift: netlist $netlist, chain list $chains, build folder $out"

# Rename the flip-flops to their delayed wrappers
sed -E 's/^(\s*)(sg13g2_(dfrbpq|dfrbp|sdfrbpq|sdfrbp)_[12]|sg13g2_sdfbbp_1) /\1delayed_\2 /' "$netlist" \
  > "$out/netlist.v" || fail "cannot copy the netlist"
flops=$(grep -c -E '^\s*delayed_sg13g2_' "$out/netlist.v")
others=$(grep -o -E '^\s*sg13g2_(s?df|dl[hl])[a-z0-9_]*' "$out/netlist.v" | sort -u | tr -d ' ' | tr '\n' ' ')
[ "$flops" -gt 0 ] || fail "no flip-flop found in $netlist"
[ -z "$others" ] || fail "sequential cells without a delayed wrapper: $others"
echo "scan_shift: $flops flip-flops get a 10 ps output delay"

# Generate the chain lengths and clock probes
python3 tb/gate/scan_probes.py "$chains" "$out/netlist.v" "$out/scan_probes.svh" || fail "chain list and netlist disagree"

# Compile with the functional SRAM model
echo "scan_shift: compiling"
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -I "$out" -o "$out/scan_shift.vvp" -s scan_shift_tb \
  tb/gate/scan_shift_tb.sv tb/gate/delayed_cells.v "$out/netlist.v" "${models[@]}" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || { grep -v -i -e 'timing check' -e 'ifnone' "$out/compile.log" | tail -5
                       fail "compile status $status, see $out/compile.log"; }
echo "scan_shift: compiled in $((SECONDS - start)) s"

# Run and take the bench's verdict
timeout "$limit" vvp -n "$out/scan_shift.vvp" "$@" > "$out/run.log" 2>&1
status=$?
grep -E '^(scan_shift|ERROR)' "$out/run.log" | head -60
[ $status -eq 0 ] || fail "simulation status $status (124 is a time-out), see $out/run.log"
grep -q '^scan_shift: end of simulation' "$out/run.log" || fail "simulation did not reach its end, see $out/run.log"
verdict=$(grep -E '^SCAN_SHIFT (PASS|FAIL)' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
echo "$verdict, $((SECONDS - start)) s"
[ "${verdict#SCAN_SHIFT PASS}" != "$verdict" ]
