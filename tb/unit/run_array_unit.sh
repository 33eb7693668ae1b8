#!/bin/bash
# Array unit test against the reference model
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/array_unit}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SEED=${SEED:-1}
COUNT=${COUNT:-10}
mkdir -p "$BUILD_DIR"

for LANES in 128 64; do
  echo "== LANES $LANES: vectors from the model"
  python3 "$ROOT/tb/unit/bf_array_vectors.py" --lanes "$LANES" --seed "$SEED" --count "$COUNT" --cases dr6 dr1 --out "$BUILD_DIR/vectors_$LANES"

  echo "== LANES $LANES: compile"
  # The kit's cell models carry specify blocks that Icarus reports and skips
  iverilog -g2012 -gno-specify -DFUNCTIONAL -o "$BUILD_DIR/tb_$LANES.vvp" \
    -s bf_array_unit_tb -Pbf_array_unit_tb.LANES="$LANES" \
    "$ROOT/rtl/ldpc_base_pkg.sv" "$ROOT/rtl/circulant_rotator.sv" "$ROOT/rtl/clock_gate.sv" \
    "$ROOT/rtl/bf_array.sv" "$ROOT/rtl/load_syndrome.sv" "$ROOT/tb/unit/bf_array_unit_tb.sv" \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" > "$BUILD_DIR/compile_$LANES.txt" 2>&1 \
    || { grep -v "ifnone with an edge-sensitive path" "$BUILD_DIR/compile_$LANES.txt"; exit 1; }

  echo "== LANES $LANES: simulate"
  vvp -n "$BUILD_DIR/tb_$LANES.vvp" +vectors="$BUILD_DIR/vectors_$LANES" +seed="$SEED" | tee "$BUILD_DIR/sim_$LANES.txt"
  grep -q "^PASS" "$BUILD_DIR/sim_$LANES.txt"
done
echo "bf_array unit test passed for LANES 128 and 64"
