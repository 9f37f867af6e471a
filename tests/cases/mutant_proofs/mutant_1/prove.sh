#!/bin/sh
# Proves rtl/capture.v equal to a copy changed by CHANGE.sed, registers matched by name.
# usage: prove.sh CHANGE BUILD [NUM_BASIS]
set -e
change=$1
build=$2
num_basis=${3:-5}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
mkdir -p "$build"

sed -f "$here/$change.sed" "$root/rtl/capture.v" > "$build/capture_$change.v"
if cmp -s "$root/rtl/capture.v" "$build/capture_$change.v"; then
  echo "$change.sed changes nothing"
  exit 1
fi

yosys -q -l "$build/$change.log" -p "
  read_verilog $here/macros.v $root/rtl/ram_sp_256x64.v $root/rtl/capture.v
  read_verilog $build/capture_$change.v
  chparam -set NUM_BASIS $num_basis capture capture_mutant
  hierarchy -check
  proc
  flatten
  opt_clean
  equiv_make capture capture_mutant equiv
  hierarchy -top equiv
  equiv_struct
  equiv_simple
  equiv_status -assert
" > /dev/null 2>&1 || { grep -h "Unproven\|ERROR" "$build/$change.log" | head -4; exit 1; }
grep "Found .* \$equiv cells" "$build/$change.log" | tail -1
