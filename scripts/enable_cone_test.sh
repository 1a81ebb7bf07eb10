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

# known answer
python3 "$script" "$fixture" --lib "$liberty" --out "$work/tiny.rpt" > "$work/tiny.out" 2> "$work/tiny.err"
code=$?
missing=()
if [ $code -eq 0 ]; then
  while IFS= read -r line; do
    grep -qxF -- "$line" "$work/tiny.rpt" || missing+=("$line")
  done <<'LINES'
clock gate instances: 4 (sg13g2_slgcp_1)
GATE pins: 4 on 3 enable nets
  driven from port test_mode: 4
sequential cells: 3
tie cells (constant sources, names matching *tie*): 1
combinational cells: 8
  clock network (reach only clock pins): 1
  logic cells: 7
    observed in scan capture: 2
      of which also reach GATE pins: 1
    enable-only (reach only GATE pins): 3
    test enable tree (reach only SCE pins): 1
    dangling (reach no endpoint): 1
    mixed without an observing endpoint: 0
share of logic cells: 42.9 %
enable-only cell pins: 8
uncollapsed stuck-at faults: 24 (2 x 8 cell pins + 2 x 4 GATE pins)
RTL gates without enable-only logic: 1
  _019_ (sg13g2_inv_1)
LINES
  while IFS= read -r pattern; do
    grep -qE -- "$pattern" "$work/tiny.rpt" || missing+=("$pattern")
  done <<'PATTERNS'
^  u_ctl\.u_gate0 +2 +5$
^  \(top level\) +1 +3$
^  u_ctl\.u_gate0\.u_cell +2 +1 +2 +5$
^  u_st\.u_gate2\.u_cell +1 +1 +1 +3$
PATTERNS
  cmp -s "$work/tiny.out" "$work/tiny.rpt" || missing+=("stdout differs from the report file")
fi
if [ $code -ne 0 ]; then
  result 1 "known answer" "exit $code, $(head -1 "$work/tiny.err")"
elif [ ${#missing[@]} -gt 0 ]; then
  result 1 "known answer" "${#missing[@]} lines wrong, first '${missing[0]}'"
else
  result 0 "known answer (3 enable-only cells of 7, 24 faults)"
fi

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

echo "enable cone self-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
