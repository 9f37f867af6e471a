#!/bin/sh
# Front-end testbench: every scenario at K = 3, 4 and 5, then the FFT input frames against the model.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_frontend}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

sources="$root/tests/unit/frontend/tb_frontend.sv
  $rtl/core_reset.v $rtl/sequencer.v $rtl/capture.v $rtl/basis_gen.v
  $rtl/clock_gate.v $rtl/ram_sp_256x64.v $root/tb/models/fakeram_256x64.v
  $root/tests/unit/top/ICGx2_ASAP7_75t_R.v"

# ref_mode fb_mode gaps resets runs blocks fold_delay
scenarios="
continuous:0:0:0:0:2:2:700
fifo_slice:1:1:0:0:2:3:700
periodic:0:2:0:0:2:3:700
fifo_periodic_slice:1:4:0:0:2:3:700
bursty_feedback:0:3:0:0:2:3:700
aborts:0:0:1:0:3:4:700
aborts_fifo:1:0:1:0:3:4:700
long_fold:0:1:0:0:1:3:3000
resets:0:2:0:1:4:2:700
resets_aborts:1:0:1:1:4:2:700
"

status=0
for k in 3 4 5; do
  dir=$build/k$k
  mkdir -p "$dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    -GNUM_BASIS=$k --top-module tb_frontend -Mdir "$dir/obj" -o tb $sources > "$dir/build.log" 2>&1 \
    || { echo "K=$k: build failed, see $dir/build.log"; exit 1; }
  for line in $scenarios; do
    name=${line%%:*}
    set -- $(echo "${line#*:}" | tr ':' ' ')
    for seed in 1 2; do
      log=$dir/$name.$seed.blocks
      if "$dir/obj/tb" +ref_mode=$1 +fb_mode=$2 +gaps=$3 +resets=$4 +runs=$5 +blocks=$6 +fold_delay=$7 \
           +seed=$seed +log=$log > "$dir/$name.$seed.log" 2>&1 \
         && grep -q '^PASS' "$dir/$name.$seed.log" \
         && python3 "$root/tests/unit/frontend/check_blocks.py" --num-basis $k "$log" > "$dir/$name.$seed.check" 2>&1
      then
        echo "K=$k $name seed $seed: pass ($(grep '^blocks' "$dir/$name.$seed.log"))"
      else
        echo "K=$k $name seed $seed: FAIL"
        grep -h 'ERROR\|FAIL' "$dir/$name.$seed.log" "$dir/$name.$seed.check" | head -5
        status=1
      fi
    done
  done
done
exit $status
