#!/bin/bash
# Bad inputs for the scan capture check:
# capture_test.sh SCAN_WORK_1.1 SCAN_WORK_1.2 CAPTURE_WORK_1.2 WORK_DIR
set -uo pipefail
: "${BENCH_SIM:?BENCH_SIM is not set (the simulator build command, tools/tools.mk)}"

if [ $# -ne 4 ]; then
  echo "usage: $0 SCAN_WORK_1.1 SCAN_WORK_1.2 CAPTURE_WORK_1.2 WORK_DIR" >&2
  exit 2
fi
old_scan=$1
new_scan=$2
clean=$3
work=$4
here=$(realpath "$(dirname "$0")")
test -s "$clean/capture.pass" || { echo "scan capture bad inputs: no passing capture run in $clean"; exit 1; }
mkdir -p "$work"
rm -rf "$work/old" "$work/stuck" "$work/old-stuck"
mkdir -p "$work/stuck" "$work/old-stuck"
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2${3:+: $3}"
    failed=$((failed + 1))
  fi
}

# Release 1.1: the gates' test input is test_mode, so every gate is open in
# capture and registers behind a low enable load D. The check must fail on
# exactly that.
"$here/run.sh" "$old_scan" "$work/old" > "$work/old.log" 2>&1
code=$?
report=$work/old/capture.rpt
loaded=$(sed -n 's/^closed gate, register loaded: //p' "$report" 2>/dev/null)
if [ $code -ne 1 ] || [ ! -s "$report" ]; then
  result 1 "1.1 netlist" "exit $code, $(tail -1 "$work/old.log")"
elif [ "${loaded:-0}" -eq 0 ] || [ "$(grep -c '^FAIL' "$report")" -ne 1 ] \
  || ! grep -qx "open gate, register held: 0" "$report" || ! grep -qx "ungated register held: 0" "$report" \
  || ! grep -qx "loaded states unlike the pattern: 0" "$report"; then
  result 1 "1.1 netlist" "the check failed for another reason: $(grep -m 1 '^FAIL' "$report")"
else
  result 0 "1.1 netlist fails the check, in $loaded captures a register behind a low enable loaded D"
fi

# Release 1.2 with one gate's enable pin tied high: the check passes, since
# the gate follows its pin, and the captured state must differ from the clean
# run's in the registers behind that gate alone.
python3 "$here/stuck.py" --netlist "$new_scan/fmd.v" --clean "$clean" --output "$work/stuck/fmd.v" \
  > "$work/stuck.log" 2>&1 || { result 1 "1.2 stuck enable" "$(tail -1 "$work/stuck.log")"; }
gate=$(cat "$work/stuck/stuck_gate.txt" 2>/dev/null)
if [ -n "$gate" ]; then
  "$here/run.sh" "$new_scan" "$work/stuck" "$work/stuck/fmd.v" >> "$work/stuck.log" 2>&1
  code=$?
  if [ $code -ne 0 ]; then
    result 1 "1.2 stuck enable" "capture run exit $code, $(tail -1 "$work/stuck.log")"
  elif python3 "$here/compare.py" "$clean" "$work/stuck" --gate "$gate" > "$work/stuck.cmp" 2>&1; then
    sed -n 's/^compare: //p' "$work/stuck.cmp"
    result 0 "1.2 stuck enable at $gate changes the captured state"
  else
    cat "$work/stuck.cmp"
    result 1 "1.2 stuck enable" "captured state does not differ as the stuck enable explains"
  fi
fi

# The same pin tied high in 1.1 changes nothing, as the gate is open anyway.
if [ -n "$gate" ] && [ -s "$work/old/capture.dump" ]; then
  python3 "$here/stuck.py" --netlist "$old_scan/fmd.v" --clean "$work/old" --gate "$gate" \
    --output "$work/old-stuck/fmd.v" > "$work/old-stuck.log" 2>&1
  "$here/run.sh" "$old_scan" "$work/old-stuck" "$work/old-stuck/fmd.v" >> "$work/old-stuck.log" 2>&1
  if [ ! -s "$work/old-stuck/capture.dump" ]; then
    result 1 "1.1 stuck enable" "no capture run, $(tail -1 "$work/old-stuck.log")"
  elif python3 "$here/compare.py" "$work/old" "$work/old-stuck" --gate "$gate" --same \
    > "$work/old-stuck.cmp" 2>&1; then
    tail -1 "$work/old-stuck.cmp" | sed 's/^compare: //'
    result 0 "1.1 stuck enable at $gate is not seen"
  else
    cat "$work/old-stuck.cmp"
    result 1 "1.1 stuck enable" "the captured state changed"
  fi
fi

echo "scan-capture-test: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 3 ]
