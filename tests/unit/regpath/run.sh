#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit_regpath}
shift || true
rtl=${RTL_DIR:-$root/rtl}

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_regpath -Mdir "$build/obj" -o tb_regpath "$@" \
  "$here/tb_regpath.sv" "$rtl/ahb_slave.v" "$rtl/reg_bridge.v" "$rtl/csr.v" "$rtl/sync_2ff.v" \
  > "$build/build.log" 2>&1

set +e
"$build/obj/tb_regpath" +seed=${SEED:-1} > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
exit $status
