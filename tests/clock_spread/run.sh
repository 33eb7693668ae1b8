#!/usr/bin/env bash
# scripts/check_clock_spread.py on small path tables that this script writes
#
# Each case writes the two func-mode path tables of a clock breakdown folder, with core_clk
# registers at the given slow arrivals (fast at 0.4 times), a reg_clk register and a macro pin that
# the check must leave out, and compares the check's exit status and verdict with the expected ones.
# Fails if any case differs.
#
#   tests/clock_spread/run.sh                     the repository's check
#   SPREAD_CHECK=PATH tests/clock_spread/run.sh   another copy (e.g. a broken one, to see this fail)

set -uo pipefail
cd "$(dirname "$0")/../.."
check=${SPREAD_CHECK:-scripts/check_clock_spread.py}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Write the tables of one case: NAME ARRIVAL...
tables() {
  local folder=$scratch/$1
  shift
  mkdir -p "$folder"
  local corner scale arrival index
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    scale=$([ "$corner" = slow_1p08V_125C ] && echo 1.0 || echo 0.4)
    {
      printf 'sink\tclock\tarrival_ns\tsource\tsource_ns\tstages\n'
      index=0
      for arrival in "$@"; do
        printf 'u_reg%d$_DFF_P_/CLK\tcore_clk\t%s\tcore_clk\t0.0\tclkbuf_0=0.5\n' "$index" \
          "$(python3 -c "print(round($arrival * $scale, 6))")"
        index=$((index + 1))
      done
      printf 'u_port_reg$_DFF_P_/CLK\treg_clk\t9.000000\treg_clk\t0.0\tclkbuf_1=0.5\n'
      printf 'u_ram.u_macro/A_CLK\tcore_clk\t0.100000\tcore_clk\t0.0\tclkbuf_2=0.1\n'
    } > "$folder/paths_func_$corner.tsv"
  done
}

passed=0
wrong=()
# Run one case: NAME STATUS VERDICT-START ARRIVAL...
case_of() {
  local name=$1 status=$2 start=$3
  shift 3
  tables "$name" "$@"
  local output got
  output=$(python3 "$check" "$scratch/$name" 2>&1)
  got=$?
  local last
  last=$(tail -1 <<< "$output")
  if [ "$got" = "$status" ] && [[ "$last" == "$start"* ]]; then
    passed=$((passed + 1))
    echo "ok     $name: exit $got: $last"
  else
    wrong+=("$name")
    echo "WRONG  $name: expected exit $status and '$start...'; got exit $got: $last"
  fi
}

case_of within_target 0 "CLOCK_SPREAD PASS registers spread over 0.900 ns" 2.6 3.0 3.5
case_of over_target 1 "CLOCK_SPREAD FAIL registers spread over 1.200 ns at slow, more than 1.000 ns" 2.6 3.0 3.8
case_of at_listed 1 "CLOCK_SPREAD FAIL registers spread over 1.414 ns" 2.6 3.0 4.014
case_of worse_than_listed 2 "CLOCK_SPREAD WORSE registers spread over 1.573 ns at slow, more than release 1.2's listed 1.414 ns" \
  2.619 3.0 4.192
case_of no_core_clk_register 1 "CLOCK_SPREAD FAIL" 
rm -f "$scratch/missing"
case_of_missing() {
  local output got
  output=$(python3 "$check" "$scratch/missing" 2>&1)
  got=$?
  if [ "$got" = 1 ] && [[ "$(tail -1 <<< "$output")" == "CLOCK_SPREAD FAIL cannot read"* ]]; then
    passed=$((passed + 1))
    echo "ok     missing_folder: exit $got: $(tail -1 <<< "$output")"
  else
    wrong+=(missing_folder)
    echo "WRONG  missing_folder: got exit $got: $(tail -1 <<< "$output")"
  fi
}
case_of_missing

echo "clock spread check: $passed passed, ${#wrong[@]} wrong${wrong[*]:+ (${wrong[*]})}"
[ ${#wrong[@]} -eq 0 ]
