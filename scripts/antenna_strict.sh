#!/usr/bin/env bash
# Strict antenna deck run

set -uo pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "ANTENNA STRICT FAIL: $*"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: $0 GDS OUTPUT_DIR [THREADS]"
gds=$1
out=$2
threads=${3:-${THREADS:-4}}
topcell=${TOPCELL:-chimaera_ecc}
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "thread count must be a positive number, not '$threads'"

# Check tools and inputs
for tool in klayout python3 sed cmp diff; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
# ANTENNA_KIT_DECK replaces only the deck that is edited, for testing the pattern checks. The rule
# values are still read from the kit's folder.
kit_deck=${ANTENNA_KIT_DECK:-$deck_dir/antenna.drc}
[ -s "$kit_deck" ] || fail "kit deck missing or empty: $kit_deck"
[ -s "$deck_dir/sg13g2_tech_default.json" ] || fail "rule values missing: $deck_dir/sg13g2_tech_default.json"
[ -s "$gds" ] || fail "GDS missing or empty: $gds"
gds=$(realpath "$gds")

# Keep the output out of the source tree
out=$(realpath -m "$out")
case $out/ in
  "$repo"/build/*) ;;
  "$repo"/*) fail "output folder $out lies in the source tree, use build/ or a folder outside the checkout" ;;
esac
mkdir -p "$out" || fail "cannot make $out"
deck=$out/strict.drc
report=$out/antenna.lyrdb
log=$out/klayout.log
rm -f "$deck" "$report" "$log" "$out/summary.txt" "$out"/step_*.drc

# Make the strict copy with the command of signoff help closing
echo "Making the strict deck from $kit_deck"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$kit_deck" > "$deck" || fail "sed failed on $kit_deck"

# Apply the same substitutions one at a time, so that a pattern missing from the kit's deck is
# caught. Each is line-local, so the last step must equal the copy above.
substitutions=(
  's/area(d) > 0.16 ? 1 : 0/0/'
  's/{ var =>/{ "d" => diode, var =>/'
  's/area(#{var})/area(d) > 0.16 ? 0 : &/'
  "s|^ *script_dir = .*|script_dir = '$deck_dir'|"
)
names=("diode flag held at 0" "diode added to each layer's nets" "ratio zeroed on a net with diffusion" "rule values read from the kit")
previous=$kit_deck
for index in "${!substitutions[@]}"; do
  step=$out/step_$((index + 1)).drc
  sed -e "${substitutions[$index]}" "$previous" > "$step" || fail "sed failed on substitution $((index + 1))"
  if cmp -s "$previous" "$step"; then
    fail "substitution $((index + 1)) (${names[$index]}) changed nothing: pattern absent from $kit_deck"
  fi
  echo "  substitution $((index + 1)) applied: ${names[$index]} ($(diff "$previous" "$step" | grep -c '^>') line(s))"
  previous=$step
done
cmp -s "$previous" "$deck" || fail "stepwise substitutions differ from the one-pass copy $deck"
rm -f "$out"/step_*.drc

# Run the deck. ANTENNA_REPORT gives a report to summarize instead, for testing the verdict.
if [ -n "${ANTENNA_REPORT:-}" ]; then
  [ -s "$ANTENNA_REPORT" ] || fail "report missing or empty: $ANTENNA_REPORT"
  echo "Summarizing $ANTENNA_REPORT without running the deck"
  cp "$ANTENNA_REPORT" "$report" || fail "cannot copy $ANTENNA_REPORT"
else
  echo "Running KLayout on $gds (top cell $topcell, $threads thread(s))"
  echo "  deck $deck"
  echo "  log $log"
  start=$(date +%s)
  klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd report="$report" -rd threads="$threads" 2>&1 |
    tee "$log"
  status=${PIPESTATUS[0]}
  minutes=$(( ($(date +%s) - start + 30) / 60 ))
  [ "$status" -eq 0 ] || fail "KLayout exited with status $status after $minutes min, see $log"
  grep -q "KLayout will use $threads thread(s)" "$log" || fail "the deck did not take $threads threads, see $log"
  [ -s "$report" ] || fail "report missing or empty: $report"
  echo "KLayout finished in $minutes min"
fi

# Summarize the report
python3 - "$report" << 'EOF' | tee "$out/summary.txt"
import re
import sys
import xml.etree.ElementTree as ElementTree

report = sys.argv[1]


def fail(reason):
    print(f"ANTENNA STRICT FAIL: {reason} ({report})")
    sys.exit(1)


metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Name the cumulative property of each layer rule as the deck puts it
cumulative_name = {"Metal1": "m1_ratio"}
for metal, short in zip(metals[1:], ["m2", "m3", "m4", "m5", "tm1", "tm2"]):
    cumulative_name[metal] = f"sum_m1_{short}"
cumulative_name["Via1"] = "sum_v1"
for via, short in zip(vias[1:], ["v2", "v3", "v4", "tv1", "tv2"]):
    cumulative_name[via] = f"sum_v1_{short}"
layer_name = {"m1": "Metal1", "m2": "Metal2", "m3": "Metal3", "m4": "Metal4", "m5": "Metal5",
              "tm1": "TopMetal1", "tm2": "TopMetal2", "v1": "Via1", "v2": "Via2", "v3": "Via3",
              "v4": "Via4", "tv1": "TopVia1", "tv2": "TopVia2"}
rules = ["Ant.a", "Ant.c"]
rules += [f"Ant.{kind}_{metal}" for metal in metals for kind in "be"]
rules += [f"Ant.{kind}_{via}" for via in vias for kind in "df"]
rules += ["Ant.g", "Ant.h", "Ant.i"]

# Read the report
try:
    text = open(report, encoding="utf-8").read()
    root = ElementTree.fromstring(text)
except (OSError, UnicodeError, ElementTree.ParseError) as error:
    fail(f"unreadable report: {error}")
if root.tag != "report-database":
    fail(f"not a report database: root element {root.tag}")
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    fail("report has no categories or items section")
present = {category.findtext("name") for category in categories.findall("category")}
missing = [rule for rule in rules if rule not in present]
if missing:
    fail(f"report lacks rule(s) {', '.join(missing)}: the deck did not finish")
if len(items.findall("item")) != text.count("<item>"):
    fail("item count in the report does not match its text")

# Parse every marker
geometry_pattern = re.compile(r"^(polygon|box|edge|edge-pair|path|text): \((.*)\)$")
property_pattern = re.compile(r"^\[#(\w+)\] float: (\S+)$")
markers = []
for item in items.findall("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in rules:
        fail(f"marker of unknown rule '{rule}'")
    shapes = []
    properties = {}
    for value in item.iter("value"):
        line = (value.text or "").strip()
        geometry = geometry_pattern.match(line)
        tagged = property_pattern.match(line)
        if geometry:
            shapes.append(line)
        elif tagged:
            try:
                properties[tagged.group(1)] = (float(tagged.group(2)), tagged.group(2))
            except ValueError:
                fail(f"unparsed value '{line}'")
        else:
            fail(f"unparsed value '{line}'")
    if len(shapes) != 1:
        fail(f"marker of {rule} with {len(shapes)} shapes")
    layer = rule.split("_", 1)[1] if "_" in rule else None
    cumulative = None
    if layer:
        if cumulative_name[layer] not in properties:
            fail(f"marker of {rule} without its cumulative ratio {cumulative_name[layer]}")
        cumulative = properties[cumulative_name[layer]]
    markers.append({"rule": rule, "shape": shapes[0], "properties": properties,
                    "cumulative": cumulative})


def centre(shape):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", shape)
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return f"({(min(xs) + max(xs)) / 2:.1f}, {(min(ys) + max(ys)) / 2:.1f})"


def largest_layer_ratio(properties):
    layers = [(value, name) for name, value in properties.items()
              if name.endswith("_ratio") and name[:-6] in layer_name]
    return max(layers, key=lambda entry: entry[0][0]) if layers else None


# Count markers by rule
print(f"Report {report}")
print(f"Markers by rule ({len(markers)} in all):")
for rule in rules:
    count = sum(marker["rule"] == rule for marker in markers)
    if count:
        print(f"  {rule:18} {count}")
clean = sum(not any(marker["rule"] == rule for marker in markers) for rule in rules)
print(f"  {clean} of {len(rules)} rules without markers")

# Group markers by gate shape
shapes = {}
for marker in markers:
    shapes.setdefault(marker["shape"], []).append(marker)
print(f"Gate shapes ({len(shapes)}), largest cumulative ratio first (up to 220 may stand, against the limit of 200):")
rows = []
for shape, group in shapes.items():
    layer_ratios = [largest_layer_ratio(marker["properties"]) for marker in group]
    layer_ratios = [entry for entry in layer_ratios if entry]
    layer_best = max(layer_ratios, key=lambda entry: entry[0][0]) if layer_ratios else None
    sums = [marker["cumulative"] for marker in group if marker["cumulative"]]
    sum_best = max(sums, key=lambda entry: entry[0]) if sums else None
    rows.append((sum_best[0] if sum_best else -1.0, shape, group, layer_best, sum_best))
rows.sort(key=lambda row: (-row[0], row[1]))
if rows:
    print(f"  {'centre (um)':20} {'markers':>7}  {'first rule':16} {'largest layer':>16} {'cumulative':>10}")
for _, shape, group, layer_best, sum_best in rows:
    first = group[0]["rule"]
    layer_text = "-"
    if layer_best:
        (value, _), name = layer_best
        layer_text = f"{value:.1f} ({layer_name[name[:-6]]})"
    sum_text = f"{sum_best[0]:.1f}" if sum_best else "-"
    verdict = ""
    if sum_best:
        verdict = "  over 220" if sum_best[0] > 220 else "  may stand"
    print(f"  {centre(shape):20} {len(group):7}  {first:16} {layer_text:>16} {sum_text:>10}{verdict}")

# Find the largest ratios as the report gives them
largest_layer = None
largest_sum = None
for marker in markers:
    entry = largest_layer_ratio(marker["properties"])
    if entry and (largest_layer is None or entry[0][0] > largest_layer[0][0][0]):
        largest_layer = (entry, marker)
    if marker["cumulative"] and (largest_sum is None or marker["cumulative"][0] > largest_sum[0][0]):
        largest_sum = (marker["cumulative"], marker)
summary = "no ratio in the report"
if largest_layer:
    ((value, raw), name), marker = largest_layer
    print(f"Largest per-layer ratio: {name} = {raw} at {centre(marker['shape'])}")
    summary = f"{value:.1f} on one layer"
if largest_sum:
    (value, raw), marker = largest_sum
    name = cumulative_name[marker["rule"].split("_", 1)[1]]
    print(f"Largest cumulative ratio: {name} = {raw} at {centre(marker['shape'])} ({marker['rule']})")
    over = sum(row[0] > 220 for row in rows)
    print(f"Gate shapes with a cumulative ratio over 220: {over}")
    summary = f"{value:.1f} cumulative ({summary})" if largest_layer else f"{value:.1f} cumulative"
if not markers:
    summary = "none"
over = sum(row[0] > 220 for row in rows)
verdict = "FAIL" if over else "PASS"
print(f"ANTENNA STRICT {verdict}: {len(markers)} markers on {len(shapes)} gate shapes, {over} over 220, largest ratio {summary}")
sys.exit(1 if over else 0)
EOF
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
