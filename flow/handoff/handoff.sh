#!/usr/bin/env bash
# Hand-off views

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: flow/handoff/handoff.sh RESULTS_DIR OUT_DIR" >&2
  exit 2
fi
results=${1%/}
out=${2%/}
jobs=${HANDOFF_JOBS:-2}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=chimaera_ecc
modes="func shift capture bist"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
start_time=$SECONDS

fail() {
  echo "HANDOFF FAIL: $*" >&2
  exit 1
}

# Check the tools and inputs
for tool in openroad python3 sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/ihp-sg13g2
stdcell_libs=$platform/lib
sram=RM_IHPSG13_2P_256x32_c2_bm_bist
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
tech_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
odb=$results/6_final.odb
gds=$results/6_final.gds

# Corner table: standard cells and macro
corner_stdcell() {
  echo "$stdcell_libs/sg13g2_stdcell_$1.lib"
}
corner_sram() {
  case $1 in
    slow_1p08V_125C) echo "$sram_libs/${sram}_slow_1p08V_125C.lib" ;;
    typ_1p20V_25C) echo "$sram_libs/${sram}_typ_1p20V_25C.lib" ;;
    # The kit characterizes the macro's fast corner at -55 C only
    fast_1p32V_m40C) echo "$sram_libs/${sram}_fast_1p32V_m55C.lib" ;;
  esac
}

# Corner table: parasitics. The kit has one RC corner, so the slow and fast files scale the
# nominal extraction's capacitance by the factors that sign-off applies. Resistance is not scaled.
corner_cap_factor() {
  case $1 in
    slow_1p08V_125C) echo 1.12 ;;
    typ_1p20V_25C) echo 1 ;;
    fast_1p32V_m40C) echo 0.88 ;;
  esac
}
corner_spef() {
  echo "$out/spef/${design}_$1.spef"
}
nominal_spef=$(corner_spef typ_1p20V_25C)

inputs="$odb $gds $tech_lef $rules"
for corner in $corners; do
  inputs="$inputs $(corner_stdcell "$corner") $(corner_sram "$corner")"
done
for mode in $modes; do
  inputs="$inputs $root/constraints/$mode.sdc"
done
for file in $inputs; do
  [ -s "$file" ] || fail "missing or empty input $file"
done
echo "Source database $odb"

# Empty the output folder, but never one that an earlier run did not make
if [ -e "$out" ]; then
  if [ -n "$(ls -A "$out")" ] && [ ! -e "$out/.handoff" ]; then
    fail "$out holds files that no hand-off run wrote; give an empty or new folder"
  fi
  rm -rf "${out:?}"/* "$out/.handoff"
fi
mkdir -p "$out"/{gds,lef,lib,verilog,spef,sdc,logs,work}
touch "$out/.handoff"

# Copy the constraints for the timing models without the driving cell, so that the model's arcs
# hold the block alone
cp -r "$root/constraints" "$out/work/"
sed -i '/^[[:space:]]*set_driving_cell[[:space:]]/d' "$out/work/constraints/environment.sdc"
if grep -rq 'set_driving_cell' "$out/work/constraints"; then
  fail "the model's copy of the constraints still sets a driving cell"
fi

# Run one openroad process and check its log and outputs
session() {
  local name=$1 script=$2
  shift 2
  local log=$out/logs/$name.log
  local begin=$SECONDS
  echo "Starting $name"
  if ! env "$@" openroad -no_splash -no_init -threads 1 -exit "$here/$script" > "$log" 2>&1; then
    echo "HANDOFF FAIL: $name exited with an error, see $log" >&2
    return 1
  fi
  if ! grep -q '^HANDOFF STEP DONE$' "$log"; then
    echo "HANDOFF FAIL: $name did not finish, see $log" >&2
    return 1
  fi
  local setting
  for setting in "$@"; do
    case $setting in
      HANDOFF_SPEF=*|HANDOFF_LEF=*|HANDOFF_VERILOG=*|HANDOFF_PG_VERILOG=*|HANDOFF_PINS=*|HANDOFF_COUNTS=*|HANDOFF_SDC=*|HANDOFF_LIB=*)
        if [ ! -s "${setting#*=}" ]; then
          echo "HANDOFF FAIL: $name wrote no ${setting#*=}" >&2
          return 1
        fi ;;
    esac
  done
  echo "Finished $name in $((SECONDS - begin)) s"
}

# Run the queued commands, at most $jobs at a time, and fail after all have ended if any failed
pool() {
  local status=0 running=0 command
  for command in "$@"; do
    if [ "$running" -ge "$jobs" ]; then
      wait -n || status=1
      running=$((running - 1))
    fi
    eval "$command" &
    running=$((running + 1))
  done
  while [ "$running" -gt 0 ]; do
    wait -n || status=1
    running=$((running - 1))
  done
  return $status
}

# Copy the layout as signed off
echo "Copying $gds"
cp "$gds" "$out/gds/$design.gds"
cmp -s "$gds" "$out/gds/$design.gds" || fail "the GDS copy differs from $gds"

# Abstract, netlists and the nominal parasitics, which are the typical corner's
queue=("session layout layout.tcl HANDOFF_ODB=$odb HANDOFF_LEF=$out/lef/$design.lef \
  HANDOFF_VERILOG=$out/verilog/$design.v HANDOFF_PG_VERILOG=$out/verilog/$design.pg.v \
  HANDOFF_PINS=$out/work/pins.txt HANDOFF_COUNTS=$out/work/counts.txt")
queue+=("session extract extract.tcl HANDOFF_ODB=$odb HANDOFF_TECH_LEF=$tech_lef HANDOFF_CORNER=nominal \
  HANDOFF_RULES=$rules HANDOFF_SPEF=$nominal_spef")
pool "${queue[@]}" || fail "layout or extraction step failed"

# Scale the nominal parasitics to the other corners
for corner in $corners; do
  factor=$(corner_cap_factor "$corner")
  [ -n "$factor" ] || fail "no capacitance factor for $corner"
  if [ "$factor" = 1 ]; then
    continue
  fi
  log=$out/logs/spef_$corner.log
  python3 "$here/scale_spef.py" "$nominal_spef" "$(corner_spef "$corner")" "$factor" > "$log" 2>&1 ||
    fail "SPEF at $corner: $(tail -1 "$log")"
  [ -s "$(corner_spef "$corner")" ] || fail "no SPEF written at $corner"
  tail -1 "$log"
done

# Check the abstract and the netlists
log=$out/logs/check_lef.log
python3 "$here/check_lef.py" "$out/lef/$design.lef" "$out/work/pins.txt" "$design" > "$log" 2>&1 ||
  fail "abstract check: $(tail -1 "$log")"
cat "$log"
instances=$(awk '$1 == "instances" {print $2}' "$out/work/counts.txt")
[ -n "$instances" ] || fail "no instance count in $out/work/counts.txt"
for netlist in "$out/verilog/$design.v" "$out/verilog/$design.pg.v"; do
  grep -q "^module $design " "$netlist" || fail "no module $design in $netlist"
  grep -q "^endmodule" "$netlist" || fail "$netlist ends early"
  written=$(awk '/^ [^ ]+ .*\(\./ && $1 !~ /^(input|output|inout|wire|assign)$/ {count++} END {print count + 0}' "$netlist")
  [ "$written" -eq "$instances" ] || fail "$netlist holds $written instances, the database $instances"
done
grep -q '\.VDD(VDD)' "$out/verilog/$design.pg.v" || fail "no supply connection in $design.pg.v"
if grep -q '\.VDD(VDD)' "$out/verilog/$design.v"; then
  fail "supply connections in $design.v"
fi
echo "Netlists hold all $instances instances, with supply pins in $design.pg.v only"

# Constraints of every mode and corner, and the func timing model of each corner
queue=()
for corner in $corners; do
  libs="$(corner_stdcell "$corner") $(corner_sram "$corner")"
  queue+=("session model_$corner timing.tcl HANDOFF_LIBS='$libs' HANDOFF_ODB=$odb \
    HANDOFF_SPEF=$(corner_spef "$corner") HANDOFF_CONSTRAINTS=$out/work HANDOFF_MODE=func \
    HANDOFF_SDC=$out/work/model_func_$corner.sdc HANDOFF_LIB=$out/lib/${design}_func_$corner.lib \
    HANDOFF_LIB_NAME=${design}_func_$corner")
  for mode in $modes; do
    queue+=("session sdc_${mode}_$corner timing.tcl HANDOFF_LIBS='$libs' HANDOFF_ODB=$odb \
      HANDOFF_SPEF=$(corner_spef "$corner") HANDOFF_CONSTRAINTS=$root HANDOFF_MODE=$mode \
      HANDOFF_SDC=$out/work/${mode}_$corner.sdc")
  done
done
pool "${queue[@]}" || fail "timing step failed"

# Check the timing models and read them back
for corner in $corners; do
  lib=$out/lib/${design}_func_$corner.lib
  if grep -q 'set_driving_cell' "$out/work/model_func_$corner.sdc"; then
    fail "the $corner model was written with a driving cell"
  fi
  log=$out/logs/liberty_$corner.log
  python3 "$here/liberty.py" "$lib" "$out/work/pins.txt" "$design" > "$log" 2>&1 ||
    fail "timing model check at $corner: $(tail -1 "$log")"
  tail -1 "$log"
  session read_$corner read_liberty.tcl HANDOFF_LIB="$lib" HANDOFF_CELL=$design || fail "read-back of $lib"
done

# Label each constraint file with its source and units
for corner in $corners; do
  for mode in $modes; do
    written=$out/work/${mode}_$corner.sdc
    grep -q '^create_clock' "$written" || fail "no clock in $written"
    grep -q '^set_case_analysis' "$written" || fail "no case analysis in $written"
    {
      echo "# Chimaera-ECC $mode mode at $corner"
      echo "# constraints/$mode.sdc sourced on $odb with $(basename "$(corner_spef "$corner")"), written by write_sdc"
      echo "set_units -time ns -capacitance pF"
      cat "$written"
    } > "$out/sdc/${design}_${mode}_$corner.sdc"
  done
done

# Worst slack of each timing run, beside sign-off's where a sign-off report lists this database
odb_sum=$(sha256sum "$odb" | cut -d' ' -f1)
slacks=$out/work/slacks.txt
reports=()
for report in "$root"/build/signoff/*/report.json; do
  if [ -f "$report" ]; then
    reports+=("$report")
  fi
done
python3 "$here/slacks.py" "$out/logs" "$odb_sum" "$modes" "$corners" ${reports[@]+"${reports[@]}"} > "$slacks" ||
  fail "$(tail -1 "$slacks")"
cat "$slacks"

# Manifest
manifest=$out/MANIFEST.txt
{
  echo "# Chimaera-ECC hand-off views, written by make handoff (flow/handoff/handoff.sh) on $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "# Source database $odb, sha256 $odb_sum"
  printf '%-48s %-62s %-8s %-16s %s\n' "# File" Source Mode Corner SHA-256
  row() {
    printf '%-48s %-62s %-8s %-16s %s\n' "$1" "$2" "$3" "$4" "$(sha256sum "$out/$1" | cut -d' ' -f1)"
  }
  row "gds/$design.gds" "$gds" - all
  row "lef/$design.lef" "$odb" - all
  row "verilog/$design.v" "$odb" - all
  row "verilog/$design.pg.v" "$odb" - all
  for corner in $corners; do
    row "spef/${design}_$corner.spef" "$odb" - "$corner"
  done
  for corner in $corners; do
    row "lib/${design}_func_$corner.lib" "$odb" func "$corner"
  done
  for corner in $corners; do
    for mode in $modes; do
      row "sdc/${design}_${mode}_$corner.sdc" "$odb" "$mode" "$corner"
    done
  done
} > "$manifest"

# Guide
supply_shapes=$(awk '$1 == "pin" && ($3 == "POWER" || $3 == "GROUND")' "$out/work/pins.txt" | wc -l)
signal_pins=$(awk '$1 == "pin" && $3 != "POWER" && $3 != "GROUND" {print $2}' "$out/work/pins.txt" | sort -u | wc -l)
cat > "$out/README.txt" <<GUIDE
Chimaera-ECC hand-off views
===========================

These files describe the routed block $design from $odb for integration at
the chip level. MANIFEST.txt lists each file with its source, mode, corner and checksum. logs/ holds
the tool logs and work/ the intermediate files.

Views
-----

| File | Content |
|------|---------|
| gds/$design.gds | layout with fill, a byte copy of 6_final.gds, the file that sign-off reads |
| lef/$design.lef | abstract: outline, pins and obstructions |
| verilog/$design.v | netlist without supply pins |
| verilog/$design.pg.v | netlist with VDD and VSS on every cell |
| spef/${design}_CORNER.spef | parasitics of each corner |
| lib/${design}_func_CORNER.lib | timing model in func mode |
| sdc/${design}_MODE_CORNER.sdc | constraints of each mode (func, shift, capture, bist) |

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with the standard cell views of
the same name. The kit has no -40 C view of the macro $sram, so its
fast_1p32V_m55C view is used at the fast corner, as in sign-off.

Abstract
--------

The abstract has $signal_pins signal pins, each with the layer and shape it has in the database. VDD
and VSS are pins with USE POWER and USE GROUND, drawn as $supply_shapes TopMetal2 taps at the north and south
edges. The obstructions cover the whole outline on every layer from Metal1 to TopMetal2, pins
included, so you reach a pin only from outside the outline. OpenROAD's write_abstract_lef wrote the
file, and flow/handoff/check_lef.py compared it with the database.

Netlists
--------

Both netlists hold the $instances instances that have a signal pin. Like the sign-off's netlists,
they leave out the cells without one: $(awk '$1 == "removed" {printf "%s%s (%d)", sep, $2, $3; sep = ", "}' "$out/work/counts.txt").

Parasitics
----------

The kit has one RC corner. Its reference rules for OpenRCX
(libs.tech/librelane/openrcx/IHP_rcx_patterns.rules, the same file as the platform's
rcx_patterns.rules) are nominal, and no minimum or maximum set comes with them. The kit's LibreLane
configuration uses them alone and leaves the min, nom and max sets beside them, made with
open-source tools, commented out. On run r16 that nominal set gave about 2.5 times the capacitance
of the reference rules. The typical file is therefore one nominal extraction. The via
resistances in it are the kit's technology LEF values, not the smaller estimates that the flow
leaves in the database.

The slow and fast files are the same extraction with every ground capacitance, coupling capacitance
and net total multiplied by 1.12 and 0.88, the factors that sign-off applies at those corners. The
resistances are the nominal ones in all three files. flow/handoff/scale_spef.py writes the scaled
values in pF under *C_UNIT 1 PF. Sign-off's own corner files keep the nominal values and put the
factor into *C_UNIT instead, which gives the same capacitances.

Timing models
-------------

Each model was written by write_timing_model in an openroad session of its own corner, because
with several corners loaded the fast model takes the slow corner's clock-to-output delays. The
session reads the corner's cell libraries and SPEF and the func constraints with the clock
tree built, but without set_driving_cell (work/constraints holds that copy). Input constraints are
therefore single values at a zero input transition, and output delays are tables over the load.
The clock pins carry the tree's insertion delay as min_clock_tree_path and max_clock_tree_path
arcs, and setup, hold and clock-to-output count from the clock at its pin. The 5% early and late
derates of sign-off are included. write_timing_model writes VDD and VSS as plain inputs and leaves
the area without its semicolon, so both are edited afterwards (pg_pin groups and a voltage map).

The port budgets count from the registers' mean clock arrival, as the document "Physical design",
section "Constraints", gives them. The model holds the block's own share of each path, so at the
chip level you constrain the ports against the clock at the block's clock pin.

Constraints
-----------

Each file is constraints/MODE.sdc as sign-off reads it, sourced on the routed database with the
corner's cell libraries and SPEF, and written out flat by write_sdc, in ns and pF. The port delays
name a reference pin, the register nearest the clock's mean arrival at that corner, so the files of
one mode differ between corners in that pin only and need the flat netlist.

Worst slack of these sessions, in ns:

\`\`\`
$(cat "$slacks")
\`\`\`
GUIDE

# Check that every view is there
for file in $(awk '!/^#/ {print $1}' "$manifest") README.txt MANIFEST.txt; do
  [ -s "$out/$file" ] || fail "missing or empty $out/$file"
done
echo "HANDOFF PASS: $(grep -vc '^#' "$manifest") views in $out in $((SECONDS - start_time)) s"
