#!/bin/sh
# Proves capture.v of RTL_DIR equal to a copy changed by CHANGE.sed, registers matched by name.
# usage: [RTL_DIR=DIR] prove.sh CHANGE BUILD [NUM_BASIS]
# NUM_BASIS defaults to the default of the top in RTL_DIR, which the releases build with.
set -e
change=$1
build=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
num_basis=${3:-$(sed -n 's/^ *parameter NUM_BASIS = \([0-9]*\)$/\1/p' "$rtl/dpd_lse.v")}
if [ -z "$num_basis" ]; then
  echo "no default NUM_BASIS in $rtl/dpd_lse.v"
  exit 1
fi
mkdir -p "$build"

sed -f "$here/$change.sed" "$rtl/capture.v" > "$build/capture_$change.v"
if cmp -s "$rtl/capture.v" "$build/capture_$change.v"; then
  echo "$change.sed changes nothing"
  exit 1
fi

yosys -q -l "$build/$change.log" -p "
  read_verilog $here/macros.v $rtl/ram_sp_256x64.v $rtl/capture.v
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
echo "$rtl/capture.v at NUM_BASIS = $num_basis: $(grep "Found .* \$equiv cells" "$build/$change.log" | tail -1)"
