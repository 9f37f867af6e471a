#!/bin/sh
# Runs the miter of rtl/sequencer.v and a copy changed by CHANGE.pl, each with the entry sums, through SymbiYosys.
# usage: prove.sh CHANGE BUILD
set -e
change=$1
build=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
mkdir -p "$build"

perl -0p "$here/$change.pl" "$root/rtl/sequencer.v" > "$build/sequencer_mutant.v"
if cmp -s "$root/rtl/sequencer.v" "$build/sequencer_mutant.v"; then
  echo "$change.pl changes nothing"
  exit 1
fi

# The lane's own checks leave its copy. With spectrum_done free they could fail, and they are no part of the
# comparison.
perl -0pe 's/  \/\/ CHECKS\n.*?(?=^endmodule)//ms or die "lane checks not found\n"' "$root/rtl/gram_lane.v" \
  > "$build/gram_lane.v"

cat > "$build/miter.sby" <<SBY
[options]
mode prove
multiclock on
depth 6

[engines]
smtbmc yices

[script]
read_slang macros.v clock_gate.v core_reset.v ram_sp_256x64.v capture.v gram_lane.v gram_sums.v sequencer.v sequencer_mutant.v miter.sv --top run_miter
prep -flatten -top run_miter
memory_map
opt_clean
setundef -init -zero

[files]
$here/macros.v
$here/miter.sv
$root/rtl/clock_gate.v
$root/rtl/core_reset.v
$root/rtl/ram_sp_256x64.v
$root/rtl/capture.v
$build/gram_lane.v
$root/rtl/gram_sums.v
$root/rtl/sequencer.v
$build/sequencer_mutant.v
SBY

cd "$build"
sby -f miter.sby > sby.log 2>&1 || true
tail -3 sby.log
grep -q "DONE (PASS" sby.log
