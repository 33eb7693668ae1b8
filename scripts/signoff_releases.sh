#!/usr/bin/env bash
# Sign-off of releases 1.0 and 1.1

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
side_threads=${SIDE_THREADS:-4}
results=build/flow/results/ihp-sg13g2/chimaera_ecc
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"

# Run one step with its log, and print its verdict line
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name started"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "=== $name ended in $(((SECONDS - start) / 60)) min with status $status: $(tail -1 "$logs/$name.log")"
  return $status
}

# Sign off release 1.0 and run its own checks beside the functional ECO. Its own checks write
# beside its sign-off, so that release 1.1's keep the usual folders.
release_1v0() {
  local status=0
  step release_1v0_signoff signoff run signoff/chimaera_ecc.toml -D flow_variant=eco -j "$side_threads" --record || status=1
  step release_1v0_own_checks env FLOW_RESULTS=$results/eco OWN_CHECKS_DIR=build/release_1v0/own_checks \
    GATE_ROOT=build/release_1v0/gate IR_DIR=build/release_1v0/ir scripts/own_checks.sh || status=1
  step release_1v0_release signoff run signoff/chimaera_ecc.toml -D flow_variant=eco -j "$side_threads" --release \
    --out build/signoff/chimaera_ecc_release || status=1
  return $status
}
release_1v0 &
release_1v0_pid=$!

# Release 1.1: the functional ECO, then its sign-off beside its own checks, then the release run
status_1v1=0
if step functional_eco make --no-print-directory flow-clear NUM_CORES="$threads"; then
  step release_1v1_own_checks env FLOW_RESULTS=$results/clear scripts/own_checks.sh &
  own_checks_pid=$!
  step release_1v1_signoff signoff run signoff/chimaera_ecc_clear.toml -j "$threads" --record || status_1v1=1
  wait $own_checks_pid || status_1v1=1
  step release_1v1_release signoff run signoff/chimaera_ecc_clear.toml -j "$threads" --release \
    --out build/signoff/chimaera_ecc_clear_release || status_1v1=1
else
  status_1v1=1
fi

status_1v0=0
wait $release_1v0_pid || status_1v0=1

# Print both releases' verdicts
for name in release_1v0_signoff release_1v0_own_checks release_1v0_release release_1v1_signoff \
    release_1v1_own_checks release_1v1_release; do
  if [ -f "$logs/$name.log" ]; then
    echo "$name: $(tail -1 "$logs/$name.log")"
  else
    echo "$name: did not run"
  fi
done
echo "release 1.0: $([ $status_1v0 -eq 0 ] && echo PASS || echo FAIL), release 1.1: $([ $status_1v1 -eq 0 ] && echo PASS || echo FAIL)"
[ $status_1v0 -eq 0 ] && [ $status_1v1 -eq 0 ]
