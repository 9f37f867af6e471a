#!/bin/sh
# Usage: [RTL_DIR=DIR] tests/unit/fft/run.sh [verilator|icarus] [TWIDDLE_ROM_FILE]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
simulator=${1:-verilator}
rom=${2:-$rtl/fft_twiddle_rom.v}
build=$root/build/unit_fft
mkdir -p "$build"

python3 "$root/tests/unit/fft/fft_vectors.py" "$build/vectors"

sources="$root/tests/unit/fft/tb_fft512.sv
  $rtl/fft512.v $rtl/fft_bf2i.v $rtl/fft_bf2ii.v $rtl/fft_twiddle.v $rom
  $rtl/fft_delay.v $rtl/fft_delay_ram.v $rtl/ram_sp_128x64.v $rtl/ram_1r1w_64x64.v
  $root/tb/models/fakeram7_128x64.v $root/tb/models/fakeregfile_64x64.v"

case $simulator in
  verilator)
    verilator --binary --timing -Wno-fatal -Wno-lint --x-initial unique --x-assign unique \
      --top-module tb_fft512 -Mdir "$build/verilator" -o tb_fft512 -j 4 $sources > "$build/verilator_build.log"
    "$build/verilator/tb_fft512" +vectors="$build/vectors" +verilator+rand+reset+2
    ;;
  icarus)
    iverilog -g2012 -s tb_fft512 -o "$build/tb_fft512.vvp" $sources
    vvp -n "$build/tb_fft512.vvp" +vectors="$build/vectors"
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac
