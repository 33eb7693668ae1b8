#!/usr/bin/env bash
# Machine and load

set -uo pipefail
label=${1:-machine}
proc=${MACHINE_PROC:-/proc}

fail() {
  echo "machine.sh: cannot read $1" >&2
  exit 1
}
number='^[0-9]+$'
load='^[0-9]+\.[0-9]+$'

cores=$(nproc 2>/dev/null)
[[ $cores =~ $number ]] || fail "the number of cores (nproc)"

model=$(awk -F': *' '$1 ~ /^model name[ \t]*$/ { print $2; exit }' "$proc/cpuinfo" 2>/dev/null)
[ -n "$model" ] || fail "the CPU model (no 'model name' in $proc/cpuinfo)"

memory_kb=$(awk '$1 == "MemTotal:" { print $2; exit }' "$proc/meminfo" 2>/dev/null)
[[ $memory_kb =~ $number ]] || fail "the total memory (MemTotal in $proc/meminfo)"

# /proc/loadavg: the three load averages, then running/total scheduling entities, then the last pid
read -r load1 load5 load15 tasks _ < "$proc/loadavg" 2>/dev/null || fail "$proc/loadavg"
running=${tasks%%/*}
total=${tasks#*/}
[[ $load1 =~ $load && $load5 =~ $load && $load15 =~ $load ]] || fail "the load averages in $proc/loadavg"
[[ $running =~ $number && $total =~ $number ]] || fail "the running processes in $proc/loadavg"

memory=$(awk -v kb="$memory_kb" 'BEGIN { printf "%.1f GiB", kb / 1048576 }')
echo "$label: $(date '+%Y-%m-%d %H:%M:%S %Z') on $(uname -n): $cores cores (nproc), $model, $memory memory"
echo "$label: load $load1 $load5 $load15 (1, 5, 15 min), $running running processes of $total"
