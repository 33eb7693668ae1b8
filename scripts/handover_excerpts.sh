#!/usr/bin/env bash
# Hand-over report excerpts

set -uo pipefail
cd "$(dirname "$0")/.."

# Keep every excerpt as a partial file until all of them are written, so that a failure leaves no
# mixture of old and new excerpts
partials=()
fail() {
  [ ${#partials[@]} -eq 0 ] || rm -f "${partials[@]}"
  echo "HANDOVER FAIL $*" >&2
  exit 1
}

[ $# -ge 5 ] && [ $# -le 6 ] || fail "usage: $0 SIGNOFF_DIR OWN_CHECKS_DIR IR_DIR RUN COMMIT [OUTPUT_DIR]"
signoff_dir=$1
own_dir=$2
ir_dir=$3
run=$4
commit=$5
out=${6:-runs/handover}
# Paths shown for each check
paths=${PATHS:-1}
[ -n "$run" ] || fail "the run name is empty"
[ -n "$commit" ] || fail "the commit is empty"
[[ $paths =~ ^[1-9][0-9]*$ ]] || fail "PATHS must be a positive count, not '$paths'"
for tool in awk sort python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Fail on a file that is missing or empty
need() {
  [ -s "$1" ] || fail "missing or empty: $1"
}

# Find the one corner folder of a mode that starts with a role (slow, fast)
corner_dir() {
  local mode=$1 role=$2
  local found=("$signoff_dir/timing/$mode/$role"_*)
  if [ ${#found[@]} -ne 1 ] || [ ! -d "${found[0]}" ]; then
    fail "no single $role corner under $signoff_dir/timing/$mode"
  fi
  echo "${found[0]}"
}

# Print the sign-off verdict of one slack item from report.json
slack_item() {
  python3 - "$signoff_dir/report.json" "$1" << 'EOF'
import json, sys
report, name = sys.argv[1], sys.argv[2]
for item in json.load(open(report))["checks"]["slack"]["items"]:
    if item["name"] == name:
        print(f"sign-off {name}: {item['status']}, {item['text']}")
        sys.exit(0)
sys.exit(f"no item {name} in {report}")
EOF
}

# Summarize a path report by path group, then show its worst paths without their clock tree lines.
# Every block must end on a slack line, so a cut or unknown report fails.
excerpt_paths() {
  local report=$1 count=$2
  awk -v count="$count" -v report="$report" '
    function flush() {
      if (!open) return
      if (slack == "") { print "unfinished path in " report > "/dev/stderr"; bad = 1; exit 1 }
      blocks++
      text[blocks] = body
      value[blocks] = slack + 0
      if (!(group in worst)) groups[++group_count] = group
      if (!(group in worst) || slack + 0 < worst[group]) {
        worst[group] = slack + 0
        worst_end[group] = endpoint
      }
      open = 0
    }
    /^Startpoint: / {
      flush()
      open = 1
      start = $2
      body = slack = group = endpoint = ""
      section = skipped = 0
    }
    !open { next }
    /^Endpoint: / { endpoint = $2 }
    /^Path Group: / { group = substr($0, 13) }
    / slack \(/ { slack = $1 }
    {
      line = $0
      description = line
      sub(/^.*[0-9] [v^] /, "", description)
      keep = 1
      if (slack != "" && line !~ / slack \(/) {
        keep = 0
      } else if (line ~ /clock .* \((rise|fall) edge\)/) {
        section++
        skipping = 1
        skipped = 0
        held = ""
      } else if (skipping) {
        if (section == 1 && (index(description, start "/") == 1 || index(description, start " (") == 1 ||
                             line ~ /external delay/)) {
          skipping = 0
        } else if (section == 2 && (index(description, endpoint "/") == 1 ||
                                    line ~ /(uncertainty|external delay|pessimism|library|time borrowed)/)) {
          skipping = 0
        } else if (line ~ /data (arrival|required) time/) {
          # No clock pin or external delay marks the end of the clock tree, so keep every line
          skipping = 0
          body = body held
          skipped = 0
        } else {
          keep = 0
          skipped++
          held = held line "\n"
        }
        if (!skipping && skipped > 0) body = body sprintf("%47s(%d clock tree lines left out)\n", "", skipped)
      }
      if (keep) body = body line "\n"
    }
    END {
      if (bad) exit 1
      flush()
      if (blocks == 0) { print "no path in " report > "/dev/stderr"; exit 1 }
      for (i = 2; i <= group_count; i++) for (j = i; j > 1 && worst[groups[j]] < worst[groups[j - 1]]; j--) {
        swap = groups[j]; groups[j] = groups[j - 1]; groups[j - 1] = swap
      }
      printf "%-14s %10s  %s\n", "path group", "worst (ns)", "endpoint"
      for (i = 1; i <= group_count; i++) {
        printf "%-14s %10.4f  %s\n", groups[i], worst[groups[i]], worst_end[groups[i]]
      }
      print ""

      # Order the paths by slack, worst first
      for (i = 1; i <= blocks; i++) order[i] = i
      for (i = 2; i <= blocks; i++) for (j = i; j > 1 && value[order[j]] < value[order[j - 1]]; j--) {
        swap = order[j]; order[j] = order[j - 1]; order[j - 1] = swap
      }
      for (i = 1; i <= blocks && i <= count; i++) {
        printf "---- path %d of the %d in the report, slack %.4f ns\n", i, blocks, value[order[i]]
        printf "%s\n", text[order[i]]
      }
    }
  ' "$report" || fail "cannot read $report"
}

# Check every input before writing anything
need "$signoff_dir/report.json"
for mode in func shift; do
  for role in slow fast; do
    dir=$(corner_dir "$mode" "$role") || exit 1
    need "$dir/setup.rpt"
    need "$dir/hold.rpt"
  done
done
need "$own_dir/ir_drop.log"
for scenario in func shift; do
  for net in VDD VSS; do
    need "$ir_dir/${scenario}_$net.csv"
  done
done
mkdir -p "$out"

# Timing excerpts for func and shift at slow and fast
for mode in func shift; do
  for role in slow fast; do
    dir=$(corner_dir "$mode" "$role") || exit 1
    corner=$(basename "$dir")
    file=$out/timing_${mode}_$role.txt
    echo "handover: $mode $corner from $dir"
    partial=$file.partial
    partials+=("$partial")
    {
      echo "# Chimaera-ECC hand-over, run $run, commit $commit: timing of mode $mode at $corner, from $dir"
      echo
      for check in setup hold; do
        echo "== $check ($check.rpt)"
        slack_item "$check/$mode/$corner" || fail "no $check item for $mode $corner in $signoff_dir/report.json"
        echo
        excerpt_paths "$dir/$check.rpt" "$paths"
      done
    } > "$partial"
    echo "handover: $file ($(wc -l < "$partial") lines)"
  done
done

# IR excerpts of the own check at 1.25 times functional peak and shift power
for scenario in func shift; do
  file=$out/ir_$scenario.txt
  log=$own_dir/ir_drop.log
  echo "handover: IR $scenario from $log and $ir_dir"
  partial=$file.partial
  partials+=("$partial" "$partial.terminals")
  {
    echo "# Chimaera-ECC hand-over, run $run, commit $commit: static IR drop of the own check," \
      "scenario $scenario, from $log and $ir_dir"
    echo

    # Figures of the scenario, the summary table and the verdict
    awk -v scenario="$scenario" '
      /^Running the .* stage of scenario / { inside = ($NF == scenario); next }
      /^Running the sources stage/ { inside = 0; next }
      /^scenario +power mW/ { header = $0; inside = 0; next }
      $1 == scenario && NF == 10 && !inside { row = $0; next }
      /^IR (PASS|FAIL) / { verdict = $0; next }
      inside && /Total power of|Set 1\.25 times|^  Net  |IR drop|Percentage drop|worst drop|^  TAP |sources deliver/ {
        line = $0; sub(/^  /, "", line); print line; found++
      }
      END {
        if (found < 10 || header == "" || row == "" || verdict == "") exit 1
        print ""
        print header
        print row
        print verdict
      }
    ' "$log" || fail "no complete $scenario scenario in $log"
    echo

    # Worst instance terminals of each rail, fill cells left out
    for net in VDD VSS; do
      csv=$ir_dir/${scenario}_$net.csv
      echo "== worst $net terminals, fill cells left out ($csv)"
      awk -F, -v net="$net" '
        NR == 1 { if ($1 != "Instance" || $6 != "Voltage") exit 1; next }
        NF != 6 { exit 1 }
        $1 ~ /^FILLER_/ { next }
        {
          drop = net == "VDD" ? 1.2 - $6 : $6
          printf "%8.2f mV  %-60s %s at %s %s um\n", 1000 * drop, $1, $2, $4, $5
          rows++
        }
        END { if (rows == 0) exit 1 }
      ' "$csv" > "$partial.terminals" || fail "cannot read $csv"
      sort -k1,1 -g -r "$partial.terminals" | awk 'NR <= 10'
      rm -f "$partial.terminals"
      echo
    done
  } > "$partial"
  echo "handover: $file ($(wc -l < "$partial") lines)"
done

# Replace the excerpts only now that every one is complete
for partial in "${partials[@]}"; do
  [ "${partial%.partial}" = "$partial" ] || mv "$partial" "${partial%.partial}"
done
echo "HANDOVER PASS 6 excerpts of run $run, commit $commit in $out"
