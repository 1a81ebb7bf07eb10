#!/bin/bash
# Bad inputs for the scan shift check, on the netlist of a passing run.sh:
# broken_chain.sh WORK_DIR
set -euo pipefail
: "${BENCH_SIM:?BENCH_SIM is not set (the simulator build command, tools/tools.mk)}"

if [ $# -ne 1 ]; then
  echo "usage: $0 WORK_DIR" >&2
  exit 2
fi
work=$(realpath "$1")
here=$(realpath "$(dirname "$0")")
broken=$work/broken
for file in scan_shift.pass fmd.v cells.sv chains.txt; do
  test -s "$work/$file" || { echo "scan bad inputs: no $work/$file, run run.sh first"; exit 1; }
done
mkdir -p "$broken"
rm -f "$broken"/*.log "$broken"/*.rpt "$broken"/*.args
chain=7
passed=0
failed=0

libs=(--lib "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for lib in "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_bm_bist_typ_1p20V_25C.lib; do
  libs+=(--blackbox-lib "$lib")
done

# one flop skipped: the trace must refuse the chain
python3 "$here/break_chain.py" --netlist "$work/fmd.v" --listing "$work/chains.txt" \
  --chain $chain --fault skip --output "$broken/skip.v"
if python3 "$here/chains.py" --netlist "$broken/skip.v" "${libs[@]}" --report "$broken/skip.rpt" \
  --plusargs "$broken/skip.args" > "$broken/skip.log" 2>&1; then
  echo "scan bad inputs: trace accepted chain $chain with a skipped flop"
  failed=$((failed + 1))
elif grep -q "FAIL chain $chain: .* forks" "$broken/skip.rpt"; then
  grep "FAIL" "$broken/skip.rpt"
  passed=$((passed + 1))
else
  echo "scan bad inputs: trace of the skipped flop failed for another reason"
  tail -5 "$broken/skip.log"
  failed=$((failed + 1))
fi

# one scan enable tied low: the trace passes and the shift must fail on that chain alone
python3 "$here/break_chain.py" --netlist "$work/fmd.v" --listing "$work/chains.txt" \
  --chain $chain --fault enable --output "$broken/enable.v"
python3 "$here/chains.py" --netlist "$broken/enable.v" "${libs[@]}" --report "$broken/enable.rpt" \
  --plusargs "$broken/enable.args" > "$broken/enable.log" 2>&1 \
  || { echo "scan bad inputs: trace refused the netlist with a tied scan enable"; tail -5 "$broken/enable.log"; exit 1; }
$BENCH_SIM --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-LATCH -CFLAGS -O0 \
  --top-module scan_shift_tb -Mdir "$broken/obj" \
  "$here/scan_shift_tb.sv" "$work/cells.sv" "$broken/enable.v" > "$broken/build.log" 2>&1 \
  || { grep -m 20 -E "%(Error|Warning)" "$broken/build.log"; exit 1; }
if "$broken/obj/Vscan_shift_tb" $(cat "$broken/enable.args") +verilator+rand+reset+2 +verilator+seed+1 \
  > "$broken/sim.log" 2>&1; then
  echo "scan bad inputs: shift passed with a scan enable tied low on chain $chain"
  failed=$((failed + 1))
elif grep -qx "7 passed, 1 failed" "$broken/sim.log" \
  && grep -qE "chain $chain .* [1-9][0-9]* mismatches" "$broken/sim.log"; then
  grep "scan shift: chain $chain " "$broken/sim.log"
  passed=$((passed + 1))
else
  echo "scan bad inputs: shift with a tied scan enable failed in another way"
  grep "scan shift" "$broken/sim.log" | tail -12
  failed=$((failed + 1))
fi

echo "scan-shift-test: $passed passed, $failed failed"
test $failed -eq 0
