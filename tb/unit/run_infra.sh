#!/usr/bin/env bash
# Lint, synthesis check and unit tests of the infrastructure RTL
#
# Usage: tb/unit/run_infra.sh [build directory]   (default: build/unit_infra)

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${1:-$repo/build/unit_infra}
rtl=$repo/rtl
export TMPDIR=${TMPDIR:-/tmp}

failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# Check the tools and the kit models
for tool in verilator yosys iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "FAIL: PDK_ROOT not set"; exit 1; }
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=(-v "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
sram=("$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
      "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${cells[@]}" "${sram[@]}"; do
  [ "$file" = "-v" ] || [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done
mkdir -p "$out"

# Kit models carry specify blocks, which Verilator ignores
vflags=(-Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL "$here/pdk_models.vlt")

# Lint every module with its submodules
declare -A parts=(
  [sram_2p_256x32]="sram_2p_256x32"
  [clock_gate]="clock_gate"
  [clock_or]="clock_or"
  [sync_2ff]="sync_2ff"
  [reset_sync]="reset_sync"
  [scan_clock]="scan_clock clock_gate clock_or"
  [reg_if]="reg_if sync_2ff"
  [reg_file]="reg_file sync_2ff"
  [mbist]="mbist"
  [mbist_pair]="mbist_pair clock_gate"
)
for top in sram_2p_256x32 clock_gate clock_or sync_2ff reset_sync scan_clock reg_if reg_file mbist mbist_pair; do
  files=()
  for part in ${parts[$top]}; do
    files+=("$rtl/$part.sv")
  done
  echo "lint: $top"
  if ! verilator --lint-only "${vflags[@]}" --top-module "$top" "${files[@]}" "${cells[@]}" \
       -v "${sram[0]}" -v "${sram[1]}" > "$out/lint_$top.log" 2>&1; then
    cat "$out/lint_$top.log"
    fail "lint $top"
  fi
done

# Elaborate every module as synthesis reads it
for top in sram_2p_256x32 scan_clock reg_if reg_file mbist mbist_pair reset_sync; do
  files=()
  for part in ${parts[$top]}; do
    files+=("$rtl/$part.sv")
  done
  echo "synthesis read: $top"
  if ! yosys -q -l "$out/synth_$top.log" -p "
      read_liberty -lib $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
      read_slang -D SYNTHESIS --ignore-assertions --top $top ${files[*]}
      hierarchy -check -top $top
      synth -top $top -run begin:fine
      check -assert" > /dev/null 2>&1; then
    tail -20 "$out/synth_$top.log"
    fail "synthesis read $top"
  fi
done

# Build a bench: name, top files
build() {
  local bench=$1
  shift
  echo "build: $bench"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --timescale 1ns/1ps -DFUNCTIONAL -j 2 -Mdir "$out/$bench" --top-module "$bench" \
       "$here/pdk_models.vlt" "$here/$bench.sv" "$@" "${cells[@]}" "${sram[@]}" \
       > "$out/build_$bench.log" 2>&1; then
    tail -20 "$out/build_$bench.log"
    fail "build $bench"
    return 1
  fi
}

# Run a case: expected result (pass, fail, or fail:TEXT for a failure whose log holds TEXT),
# bench, label, arguments
run() {
  local expected=$1 bench=$2 label=$3
  local reason=
  shift 3
  if [ "${expected#fail:}" != "$expected" ]; then
    reason=${expected#fail:}
    expected=fail
  fi
  local log="$out/run_${bench}_$label.log"
  local binary="$out/$bench/V$bench"
  if [ ! -x "$binary" ]; then
    fail "$bench $label: no binary"
    return
  fi
  timeout 600 "$binary" "$@" > "$log" 2>&1
  local status=$?
  local result=fail
  if [ $status -eq 0 ] && grep -q "^$bench: PASS" "$log"; then
    result=pass
  fi
  grep -E "cycles|performed|PASS|FAIL" "$log" | sed "s/^/  /"
  if [ -n "$reason" ] && ! grep -q "$reason" "$log"; then
    fail "$bench $label: the log does not show $reason (log $log)"
  elif [ "$result" = "$expected" ]; then
    echo "case $bench $label: $result as expected"
  else
    fail "$bench $label: $result, expected $expected (log $log)"
  fi
}

build wrappers_tb "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/clock_or.sv" \
  "$rtl/clock_gate.sv" "$rtl/sram_2p_256x32.sv"
run pass wrappers_tb basic

build scan_clock_tb "$rtl/scan_clock.sv" "$rtl/clock_gate.sv" "$rtl/clock_or.sv"
run pass scan_clock_tb edges
run fail:'group 0 saw 0 edges' scan_clock_tb core_stopped_high +core_stopped_high

build reg_port_tb "$rtl/reg_if.sv" "$rtl/reg_file.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv"
for seed in 1 2 3 4 5 6 7 8; do
  run pass reg_port_tb "seed$seed" +verilator+seed+$seed +verilator+rand+reset+2
done
# A reset pulse far under the 100 ns minimum must break the handshake. Since the core reset clears
# reg_if at once, 20 ns pulses pass and 10 ns pulses fail on a reg reset alone
run fail:'performed twice' reg_port_tb short_reset +verilator+seed+1 +reset_ns=5

# Repeat with synchronizers that resolve a changing input one cycle late at random
mkdir -p "$out/random_sync"
cp "$here/reg_port_tb.sv" "$out/random_sync/reg_port_random_tb.sv"
sed -i 's/^module reg_port_tb;/module reg_port_random_tb;/; s/reg_port_tb: /reg_port_random_tb: /' \
  "$out/random_sync/reg_port_random_tb.sv"
here_saved=$here
here=$out/random_sync
cp "$here_saved/pdk_models.vlt" "$here/"
build reg_port_random_tb "$rtl/reg_if.sv" "$rtl/reg_file.sv" "$here_saved/sync_2ff_random.sv" "$rtl/reset_sync.sv"
here=$here_saved
for seed in 11 12 13 14 15 16 17 18; do
  run pass reg_port_random_tb "seed$seed" +verilator+seed+$seed +verilator+rand+reset+2
done

build mbist_tb "$rtl/mbist.sv" "$rtl/mbist_pair.sv" "$rtl/sram_2p_256x32.sv" "$rtl/clock_gate.sv"
run pass mbist_tb good
run pass mbist_tb a_dout_stuck1 +fault=1 +fault_macro=5 +fault_bit=17 +fault_value=1
run pass mbist_tb a_dout_stuck0 +fault=1 +fault_macro=0 +fault_bit=0 +fault_value=0
run pass mbist_tb b_dout_stuck0 +fault=2 +fault_macro=13 +fault_bit=31 +fault_value=0
run pass mbist_tb a_din_stuck1 +fault=3 +fault_macro=8 +fault_bit=3 +fault_value=1
run pass mbist_tb b_addr_stuck1 +fault=4 +fault_macro=2 +fault_bit=5 +fault_value=1
run pass mbist_tb b_din_stuck0 +fault=5 +fault_macro=11 +fault_bit=9 +fault_value=0
run fail:bist_switch_guard mbist_tb guard_violation +fault=6
run fail:'ERROR.*fail flags' mbist_tb wrong_expectation +fault=1 +fault_macro=5 +fault_bit=17 +fault_value=1 +expect_macro=6

# Repeat the port and BIST benches four-state in Icarus. The SRAM wrapper's assertion is
# skipped there, and the kit cell models print notes on their specify blocks.
for bench in reg_port_tb mbist_tb; do
  echo "build four-state: $bench"
  case $bench in
    reg_port_tb) files=("$rtl/reg_if.sv" "$rtl/reg_file.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv") ;;
    mbist_tb) files=("$rtl/mbist.sv" "$rtl/mbist_pair.sv" "$rtl/sram_2p_256x32.sv" "$rtl/clock_gate.sv"
                     "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
                     "${sram[@]}") ;;
  esac
  if iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/$bench.vvp" "$here/$bench.sv" "${files[@]}" \
       > "$out/icarus_$bench.log" 2>&1; then
    timeout 900 vvp -n "$out/$bench.vvp" > "$out/run_icarus_$bench.log" 2>&1
    grep -E "PASS|FAIL" "$out/run_icarus_$bench.log" | sed "s/^/  /"
    if grep -q "^$bench: PASS" "$out/run_icarus_$bench.log"; then
      echo "case $bench four-state: pass as expected"
    else
      fail "$bench four-state (log $out/run_icarus_$bench.log)"
    fi
  else
    grep -v ifnone "$out/icarus_$bench.log" | tail -5
    fail "build four-state $bench"
  fi
done

if [ $failures -eq 0 ]; then
  echo "run_infra: PASS"
else
  echo "run_infra: FAIL, $failures failures"
  exit 1
fi
