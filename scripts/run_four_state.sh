#!/usr/bin/env bash
# Gate-level reset check in four-state simulation

set -uo pipefail

netlist=${1:-build/flow/results/ihp-sg13g2/chimaera_ecc/base/6_final.v}
# Leave the arguments after the netlist for vvp
shift $(( $# > 0 ? 1 : 0 ))
out=${GATE_DIR:-build/gate/four_state}
# Seconds allowed for each of the compile and the run
limit=${TIME_LIMIT:-600}
start=$SECONDS

fail() {
  echo "FOUR_STATE FAIL $*"
  exit 1
}

# Check the tools, the models and the netlist
for tool in iverilog vvp timeout sed; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "$netlist" "${models[@]}" tb/gate/four_state_tb.sv tb/gate/delayed_cells.v; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"
echo "four_state: netlist $netlist, build folder $out"

# Rename the flip-flops to their delayed wrappers
sed -E 's/^(\s*)(sg13g2_(dfrbpq|dfrbp|sdfrbpq|sdfrbp)_[12]|sg13g2_sdfbbp_1) /\1delayed_\2 /' "$netlist" \
  > "$out/netlist.v" || fail "cannot copy the netlist"
flops=$(grep -c -E '^\s*delayed_sg13g2_' "$out/netlist.v")
others=$(grep -o -E '^\s*sg13g2_(s?df|dl[hl])[a-z0-9_]*' "$out/netlist.v" | sort -u | tr -d ' ' | tr '\n' ' ')
[ "$flops" -gt 0 ] || fail "no flip-flop found in $netlist"
[ -z "$others" ] || fail "sequential cells without a delayed wrapper: $others"
echo "four_state: $flops flip-flops get a 10 ps output delay"

# Compile with the functional SRAM model
echo "four_state: compiling"
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -o "$out/four_state.vvp" -s four_state_tb \
  tb/gate/four_state_tb.sv tb/gate/delayed_cells.v "$out/netlist.v" "${models[@]}" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || { grep -v -i -e 'timing check' -e 'ifnone' "$out/compile.log" | tail -5
                       fail "compile status $status, see $out/compile.log"; }
echo "four_state: compiled in $((SECONDS - start)) s"

# Run and take the bench's verdict
timeout "$limit" vvp -n "$out/four_state.vvp" "$@" > "$out/run.log" 2>&1
status=$?
grep -E '^(four_state|ERROR)' "$out/run.log" | head -40
[ $status -eq 0 ] || fail "simulation status $status (124 is a time-out), see $out/run.log"
grep -q '^four_state: end of simulation' "$out/run.log" || fail "simulation did not reach its end, see $out/run.log"
verdict=$(grep -E '^FOUR_STATE (PASS|FAIL)' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
if [ "${verdict#FOUR_STATE PASS}" != "$verdict" ]; then
  echo "$verdict, $((SECONDS - start)) s"
  exit 0
fi
echo "$verdict, $((SECONDS - start)) s"
exit 1
