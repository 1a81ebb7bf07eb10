#!/bin/bash
# Self-test of enable_cone.py: known answers on a small netlist, and refusals of bad inputs
# enable_cone_test.sh [WORK_DIR]
set -uo pipefail
: "${PDK_ROOT:?PDK_ROOT is not set}"

here=$(realpath "$(dirname "$0")")
script=$here/enable_cone.py
fixture=$here/../tests/enable_cone/tiny.v
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [ $# -ge 1 ]; then
  work=$1
  mkdir -p "$work"
else
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi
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

# refusal with exit 1 and a message that contains the given text
refused() {
  local name=$1 text=$2
  shift 2
  python3 "$script" "$@" > "$work/$name.out" 2> "$work/$name.err"
  local code=$?
  if [ $code -ne 1 ]; then
    result 1 "$name" "exit $code instead of 1"
  elif ! grep -qF -- "$text" "$work/$name.err"; then
    result 1 "$name" "message without '$text': $(head -1 "$work/$name.err")"
  else
    result 0 "$name ($(head -1 "$work/$name.err" | sed "s|$work/||"))"
  fi
}

# Known answer: the report must hold each line given as "= LINE" on standard
# input and match each "~ PATTERN", and stdout must equal the report file.
known() {
  local name=$1 fixture=$2 summary=$3
  shift 3
  python3 "$script" "$fixture" --lib "$liberty" "$@" --out "$work/$name.rpt" > "$work/$name.out" 2> "$work/$name.err"
  local code=$?
  local missing=()
  local kind text
  while IFS= read -r line; do
    kind=${line:0:1}
    text=${line:2}
    if [ "$kind" = "=" ]; then
      grep -qxF -- "$text" "$work/$name.rpt" 2>/dev/null || missing+=("$text")
    else
      grep -qE -- "$text" "$work/$name.rpt" 2>/dev/null || missing+=("$text")
    fi
  done
  if [ $code -ne 0 ]; then
    result 1 "known answer, $name" "exit $code, $(head -1 "$work/$name.err")"
  elif ! cmp -s "$work/$name.out" "$work/$name.rpt"; then
    result 1 "known answer, $name" "stdout differs from the report file"
  elif [ ${#missing[@]} -gt 0 ]; then
    result 1 "known answer, $name" "${#missing[@]} lines wrong, first '${missing[0]}'"
  else
    result 0 "known answer, $name ($summary)"
  fi
}

# every gate's test pin on test_mode
known tiny "$fixture" "3 enable-only cells of 7, 24 faults" <<'LINES'
= clock gate instances: 4 (sg13g2_slgcp_1)
= GATE pins: 4 on 3 enable nets
=   driven from port test_mode: 4
= gates that follow GATE in scan capture (test pin on port scan_en, clocking flops): 0
= sequential cells: 3
= tie cells (constant sources, names matching *tie*): 1
= combinational cells: 8
=   clock network (reach only clock pins): 1
=   logic cells: 7
=     observed in scan capture: 2
=       of which also reach GATE pins: 1
=     enable-only (reach only GATE pins): 3
=     test enable tree (reach only SCE pins): 1
=     dangling (reach no endpoint): 1
=     mixed without an observing endpoint: 0
= share of logic cells: 42.9 %
= enable-only cell pins: 8
= uncollapsed stuck-at faults: 24 (2 x 8 cell pins + 2 x 4 GATE pins)
= RTL gates without enable-only logic: 1
=   _019_ (sg13g2_inv_1)
~ ^  u_ctl\.u_gate0 +2 +5$
~ ^  \(top level\) +1 +3$
~ ^  u_ctl\.u_gate0\.u_cell +2 +1 +2 +5$
~ ^  u_st\.u_gate2\.u_cell +1 +1 +1 +3$
LINES

# Gate 0's test pin is scan_en and it clocks a flop, so its enable logic and
# test pin tree are observed. Gate 2 on scan_en clocks nothing, gate 3 takes
# scan_en inverted and gate 1 test_mode, so theirs are not.
known scan_en "$here/../tests/enable_cone/scan_en.v" "3 enable-only cells of 9, 22 faults, 1 gate following its enable" <<'LINES'
=   driven from port scan_en: 2
=   driven from port scan_en inverted: 1
=   driven from port test_mode: 1
= gates that follow GATE in scan capture (test pin on port scan_en, clocking flops): 1
= GATE pins not observed in scan capture: 3
=   logic cells: 9
=     observed in scan capture: 3
=       of which also reach GATE pins: 1
=     enable-only (reach only GATE pins): 3
=     test enable tree (reach only SCE pins): 3
=     dangling (reach no endpoint): 0
= enable-only cell pins: 8
= uncollapsed stuck-at faults: 22 (2 x 8 cell pins + 2 x 3 GATE pins)
= RTL gates without enable-only logic: 1
~ ^  u_gate1 +1$
~ ^  u_gate2 +1$
~ ^  u_gate3 +1$
LINES

# a line that is not structural Verilog
sed '/^ sg13g2_tiehi /a\ always @(posedge clk) state_q <= d_in;' "$fixture" > "$work/syntax.v"
line=$(grep -n 'always' "$work/syntax.v" | cut -d: -f1)
refused "unparsed line" "syntax.v:$line:" "$work/syntax.v" --lib "$liberty"

# a cell that no Liberty file defines
sed 's/sg13g2_nor2_1 _017_/sg13g2_nor2_7 _017_/' "$fixture" > "$work/unknown.v"
refused "unknown cell" "cell sg13g2_nor2_7, which no Liberty file defines" "$work/unknown.v" --lib "$liberty"

# missing inputs
refused "missing netlist" "cannot read netlist" "$work/absent.v" --lib "$liberty"
refused "missing Liberty" "cannot read Liberty file" "$fixture" --lib "$work/absent.lib"
refused "missing scan enable" "no input port scan_enable" "$fixture" --lib "$liberty" --scan-enable scan_enable

echo "enable cone self-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
