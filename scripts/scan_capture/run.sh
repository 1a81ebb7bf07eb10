#!/bin/bash
# Scan capture simulation of a final netlist: run.sh SCAN_WORK_DIR WORK_DIR [NETLIST]
# SCAN_WORK_DIR is the folder of a passing scan shift run (scripts/scan_shift/run.sh), whose
# netlist and cell models are used; NETLIST, if given, stands in for its netlist.
set -euo pipefail
: "${BENCH_SIM:?BENCH_SIM is not set (the simulator build command, tools/tools.mk)}"

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 SCAN_WORK_DIR WORK_DIR [NETLIST]" >&2
  exit 2
fi
scan=$(realpath "$1")
work=$2
here=$(realpath "$(dirname "$0")")
for file in scan_shift.pass fmd.v cells.sv; do
  test -s "$scan/$file" || { echo "scan capture: no $scan/$file, run the scan shift first"; exit 1; }
done
netlist=$(realpath "${3:-$scan/fmd.v}")
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work/capture.dump" "$work/capture.rpt" "$work/gates.txt" "$work/sim.log" "$work/capture.pass"
start=$SECONDS

libs=(--lib "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for lib in "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_bm_bist_typ_1p20V_25C.lib; do
  libs+=(--blackbox-lib "$lib")
done
python3 "$here/plan.py" --netlist "$netlist" "${libs[@]}" --states "${CAPTURE_STATES:-96}" --output "$work"

$BENCH_SIM --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-LATCH -CFLAGS -O0 \
  --top-module scan_capture_tb -Mdir "$work/obj" -I"$work" \
  "$here/scan_capture_tb.sv" "$scan/cells.sv" "$netlist" > "$work/build.log" 2>&1 \
  || { grep -m 20 -E "%(Error|Warning)" "$work/build.log"; tail -5 "$work/build.log"; exit 1; }

# Flops start from random values and hold the loaded pattern from the first
# capture on.
"$work/obj/Vscan_capture_tb" +load="$work/load.mem" +dump="$work/capture.dump" \
  +verilator+rand+reset+2 +verilator+seed+1 > "$work/sim.log" 2>&1 \
  || { tail -5 "$work/sim.log"; exit 1; }
grep "^scan capture:" "$work/sim.log"

status=0
python3 "$here/check.py" "$work" --report "$work/capture.rpt" --gates "$work/gates.txt" || status=$?
echo "scan capture: $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  exit $status
fi
echo "scan-capture: 1 passed, 0 failed" | tee "$work/capture.pass"
