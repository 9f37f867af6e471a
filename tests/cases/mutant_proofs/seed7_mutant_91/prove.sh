#!/bin/sh
# Runs the miter of the AHB slave and rtl/reg_bridge.v against a copy changed by CHANGE.pl through SymbiYosys.
# usage: prove.sh CHANGE BUILD
set -e
change=$1
build=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
mkdir -p "$build"

perl -0p "$here/$change.pl" "$root/rtl/reg_bridge.v" > "$build/reg_bridge_mutant.v"
if cmp -s "$root/rtl/reg_bridge.v" "$build/reg_bridge_mutant.v"; then
  echo "$change.pl changes nothing"
  exit 1
fi

cat > "$build/miter.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal sync_2ff.v reg_bridge.v reg_bridge_mutant.v ahb_slave.v
read_verilog -formal -sv miter.sv
prep -flatten -top bridge_miter
setundef -init -zero

[files]
$here/miter.sv
$root/rtl/sync_2ff.v
$root/rtl/reg_bridge.v
$root/rtl/ahb_slave.v
$build/reg_bridge_mutant.v
SBY

cd "$build"
sby -f miter.sby > sby.log 2>&1 || true
tail -3 sby.log
grep -q "DONE (PASS" sby.log
