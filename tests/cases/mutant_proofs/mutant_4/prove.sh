#!/bin/sh
# Runs the miter of rtl/csr.v and a copy changed by CHANGE.pl through SymbiYosys.
# usage: prove.sh CHANGE BUILD [define]
set -e
change=$1
build=$2
define=${3:+-D$3}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
mkdir -p "$build"

perl -0p "$here/$change.pl" "$root/rtl/csr.v" > "$build/csr_mutant.v"
if cmp -s "$root/rtl/csr.v" "$build/csr_mutant.v"; then
  echo "$change.pl changes nothing"
  exit 1
fi

cat > "$build/miter.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -formal macros.v ram_sp_128x64.v weight_table.v csr.v csr_mutant.v
read_verilog -formal $define miter.sv
prep -flatten -top csr_miter
setundef -init -zero

[files]
$here/macros.v
$here/miter.sv
$root/rtl/ram_sp_128x64.v
$root/rtl/weight_table.v
$root/rtl/csr.v
$build/csr_mutant.v
SBY

cd "$build"
sby -f miter.sby > sby.log 2>&1 || true
tail -3 sby.log
grep -q "DONE (PASS" sby.log
