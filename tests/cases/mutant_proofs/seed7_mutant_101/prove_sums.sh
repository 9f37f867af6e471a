#!/bin/sh
# Runs the miter of two copies of rtl/gram_sums.v whose fold_entry inputs differ outside fold_valid.
# usage: prove_sums.sh BUILD [pass|fail] [define]
set -e
build=$1
expect=${2:-pass}
define=${3:+-D$3}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
mkdir -p "$build"
build=$(cd "$build" && pwd)

# The entry sums are arrays, so they are mapped to flip-flops before the start of zeros is set.
cat > "$build/sums.sby" <<SBY
[options]
mode prove
timeout 600

[engines]
abc &get; &lcorr; &scl; &scorr; &put; pdr

[script]
read_slang -G NUM_BASIS=5 --ignore-assertions gram_sums.v
read_verilog -formal -sv $define sums_miter.sv
prep -flatten -top sums_miter
memory_map
setundef -init -zero

[files]
$here/sums_miter.sv
$root/rtl/gram_sums.v
SBY

cd "$build"
sby -f sums.sby > sby.log 2>&1 || true
grep "failed assertion\|Elapsed clock\|DONE" sby.log
if [ "$expect" = pass ]; then
  grep -q "DONE (PASS" sby.log
else
  grep -q "DONE (FAIL" sby.log
fi
