#!/bin/sh
# Exits 0 on a pass, 1 on a counterexample and 2 without a verdict (tool error, missing file,
# TIMEOUT), so that an error never counts as the failure a wrong change must give.
if [ $# -lt 2 ] || [ ! -f "$1" ]; then
  echo "usage: prove.sh BRIDGE BUILD [NAME=VALUE ...], with BRIDGE an existing file"
  exit 2
fi
# bridge under proof, build folder, parameters of bridge_proof as NAME=VALUE
bridge=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
build=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
# folder with ahb_slave.v and sync_2ff.v
rtl=${RTL_DIR:-$(dirname "$bridge")}
for file in "$rtl/ahb_slave.v" "$rtl/sync_2ff.v"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 2
  fi
done
if ! command -v sby > /dev/null; then
  echo "sby not found"
  exit 2
fi
# MODE=cover searches for the cover statements to DEPTH steps
mode=${MODE:-prove}
engine=${ENGINE:-abc pdr}
parameters=""
defines=""
if [ "$mode" = cover ]; then
  engine=${ENGINE:-smtbmc yices}
  defines=" -D COVER"
  parameters=$defines
fi
# A bridge that takes the core reset port register as well (release 2.5 on) is connected to it.
if grep -Eq "^ *input +wire +core_reset *," "$bridge"; then
  parameters="$parameters -D BRIDGE_PORT_RESET"
fi
for setting in "$@"; do
  parameters="$parameters -G $setting"
done
mkdir -p "$build" || exit 2

# The raise is read through a hierarchical name, which needs the slang front end. The
# observer of core resets runs on the solver's global clock, which that front end lacks.
cat > "$build/bridge_proof.sby" <<SBY
[options]
mode $mode
depth ${DEPTH:-80}
timeout ${TIMEOUT:-1200}
multiclock on

[engines]
$engine

[script]
read_verilog -formal$defines core_reset_observer.v
read_slang sync_2ff.v reg_bridge.v ahb_slave.v bridge_proof.sv --top bridge_proof$parameters
prep -flatten -top bridge_proof
setundef -init -zero

[files]
bridge_proof.sv $here/bridge_proof.sv
core_reset_observer.v $here/core_reset_observer.v
sync_2ff.v $rtl/sync_2ff.v
reg_bridge.v $bridge
ahb_slave.v $rtl/ahb_slave.v
SBY

cd "$build" || exit 2
rm -rf bridge_proof trace*.txt
TMPDIR=/tmp sby -f bridge_proof.sby > sby.log 2>&1 || true
grep -E "failed assertion|DONE" sby.log || tail -5 sby.log
for vcd in bridge_proof/engine_0/trace*.vcd; do
  [ -f "$vcd" ] || continue
  name=$(basename "$vcd" .vcd)
  if python3 "$here/trace.py" "$vcd" > "$name.txt"; then
    echo "trace: $build/$name.txt"
  else
    echo "trace.py could not read $vcd"
  fi
done
if grep -q "DONE (PASS" sby.log; then
  exit 0
fi
if grep -q "DONE (FAIL" sby.log; then
  exit 1
fi
echo "no verdict, see $build/sby.log"
exit 2
