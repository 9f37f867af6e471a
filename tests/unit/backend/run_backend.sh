#!/bin/bash
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$ROOT/build/unit_backend}
shift || true
# sweep_kK runs block 0 of single_kK once for each of the 512 bin offsets.
CASES=${*:-"single_k3 wrap_k3 saturate_k3 workload_k3 sweep_k3 single_k4 wrap_k4 noshift_k4 short_k4 maxsum_k4
  sweep_k4 single_k5 wrap_k5 saturate_k5 noshift_k5 maxsum_k5 workload_k5 sweep_k5"}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
RTL="$RTL_DIR/bin_select.v $RTL_DIR/spectra_store.v $RTL_DIR/weight_table.v $RTL_DIR/gram_lane.v
  $RTL_DIR/gram_sums.v $ROOT/rtl/ram_1r1w_128x64.v $ROOT/rtl/ram_sp_128x64.v
  $ROOT/tb/models/fakeregfile_128x64.v $ROOT/tb/models/fakeram7_128x64.v"

passed=0
failed=0
mkdir -p "$BUILD"

for K in 3 4 5; do
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -GNUM_BASIS=$K --top-module tb_backend -Mdir "$BUILD/verilator_k$K" -o sim \
    $RTL "$ROOT/tests/unit/backend/tb_backend.sv" > "$BUILD/verilator_k$K.log" 2>&1 \
    || { tail -20 "$BUILD/verilator_k$K.log"; exit 1; }
done

for CASE in $CASES; do
  K=${CASE##*_k}
  if [ "${CASE%_k*}" = sweep ]; then
    SOURCE="single_k$K --sweep"
  else
    SOURCE=$CASE
  fi
  python3 "$ROOT/tests/unit/backend/backend_vectors.py" $ROOT/tests/cases/$SOURCE "$BUILD/vectors/$CASE" \
    > /dev/null || { failed=$((failed + 1)); echo "FAIL $CASE: vectors"; continue; }
  if "$BUILD/verilator_k$K/sim" +vectors="$BUILD/vectors/$CASE" +verilator+rand+reset+2 \
      > "$BUILD/$CASE.log" 2>&1 && grep -q "^[0-9]* passed, 0 failed" "$BUILD/$CASE.log"; then
    passed=$((passed + 1))
    echo "ok   $CASE: $(grep '^K ' "$BUILD/$CASE.log")"
  else
    failed=$((failed + 1))
    echo "FAIL $CASE"
    grep -m 5 "FAIL\|Error\|error\|Assertion" "$BUILD/$CASE.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
