#!/bin/sh
# Runs the miter of rtl/gram_lane.v and a copy changed by CHANGE.pl through SymbiYosys, and exits 0 only when
# the result is the expected one (pass, or fail with a counterexample). Exit 3 means the cut is unsound.
# usage: prove.sh CHANGE BUILD [pass|fail] [define]
set -e
change=$1
build=$2
expect=${3:-pass}
define=${4:+-D$4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
mkdir -p "$build"
build=$(cd "$build" && pwd)

perl -0p "$here/$change.pl" "$root/rtl/gram_lane.v" > "$build/gram_lane_mutant.v"
if cmp -s "$root/rtl/gram_lane.v" "$build/gram_lane_mutant.v"; then
  echo "$change.pl changes nothing"
  exit 1
fi

# The miter leaves fold_re and fold_im open. They are equal in both copies only if fold_entry, the one
# register that the change touches, has no path to them.
if ! yosys -q -l "$build/cone.log" -p "
  read_slang -G NUM_BASIS=5 --ignore-assertions $build/gram_lane_mutant.v
  proc
  opt_clean
  select -assert-count 1 w:fold_entry
  select -assert-none w:fold_entry %co* w:fold_re w:fold_im %u %i
" > /dev/null 2>&1; then
  echo "fold_entry reaches fold_re or fold_im, see $build/cone.log"
  exit 3
fi

# Both copies are read without the lane's own checks, as the mutant draw reads them, because the checks hold
# only in the full design. Plain pdr takes about nine minutes to find that the two entry sequences stay
# equal, so equal registers of the copies are merged first.
cat > "$build/miter.sby" <<SBY
[options]
mode prove
timeout 600

[engines]
abc &get; &lcorr; &scl; &scorr; &put; pdr

[script]
read_slang -G NUM_BASIS=5 --ignore-assertions gram_lane.v gram_lane_mutant.v
read_verilog -formal -sv $define miter.sv
prep -flatten -top lane_miter
setundef -init -zero

[files]
$here/miter.sv
$root/rtl/gram_lane.v
$build/gram_lane_mutant.v
SBY

cd "$build"
sby -f miter.sby > sby.log 2>&1 || true
grep "failed assertion\|Elapsed clock\|DONE" sby.log
if [ "$expect" = pass ]; then
  grep -q "DONE (PASS" sby.log
else
  grep -q "DONE (FAIL" sby.log
fi
