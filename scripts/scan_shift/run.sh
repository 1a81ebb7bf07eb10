#!/bin/bash
# Scan shift simulation of a placed or routed DEF: run.sh DEF WORK_DIR, with
# LAYOUT_TOOL set to the command that runs an OpenROAD Tcl script
set -euo pipefail
: "${BENCH_SIM:?BENCH_SIM is not set (the simulator build command, tools/tools.mk)}"

if [ $# -ne 2 ] || [ -z "${LAYOUT_TOOL:-}" ]; then
  echo "usage: LAYOUT_TOOL='TOOL OPTIONS' $0 DEF WORK_DIR" >&2
  exit 2
fi
def=$(realpath "$1")
work=$2
here=$(realpath "$(dirname "$0")")
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work/chains.args" "$work/sim.log" "$work/scan_shift.pass"
start=$SECONDS

# netlist from the layout
NETLIST_DEF=$def NETLIST_OUT=$work/fmd.v $LAYOUT_TOOL "$here/netlist.tcl" \
  > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }
test -s "$work/fmd.v" || { echo "scan shift: no netlist written"; exit 1; }

# cell models and chain trace, both from Liberty
libs=(--lib "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for lib in "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_bm_bist_typ_1p20V_25C.lib; do
  libs+=(--blackbox-lib "$lib")
done
python3 "$here/cells.py" --netlist "$work/fmd.v" "${libs[@]}" --output "$work/cells.sv"
python3 "$here/chains.py" --netlist "$work/fmd.v" "${libs[@]}" --report "$work/chains.rpt" \
  --plusargs "$work/chains.args" --listing "$work/chains.txt"

# Simulation with two threads for the build and one for the run. The C++
# is compiled without optimization, which saves about half a minute of
# build, and the run takes under a second either way.
$BENCH_SIM --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-LATCH -CFLAGS -O0 \
  --top-module scan_shift_tb -Mdir "$work/obj" \
  "$here/scan_shift_tb.sv" "$work/cells.sv" "$work/fmd.v" > "$work/build.log" 2>&1 \
  || { grep -m 20 -E "%(Error|Warning)" "$work/build.log"; tail -5 "$work/build.log"; exit 1; }

# Flops start from random values, so only bits shifted in are compared.
"$work/obj/Vscan_shift_tb" $(cat "$work/chains.args") +verilator+rand+reset+2 +verilator+seed+1 \
  > "$work/sim.log" 2>&1 || { grep "scan shift" "$work/sim.log"; tail -3 "$work/sim.log"; exit 1; }
grep "scan shift" "$work/sim.log"
grep -qx "8 passed, 0 failed" "$work/sim.log" || { echo "scan shift: no passing result line in $work/sim.log"; exit 1; }
echo "scan shift: $((SECONDS - start)) s"
echo "scan-shift: 8 passed, 0 failed" | tee "$work/scan_shift.pass"
