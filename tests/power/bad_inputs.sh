#!/usr/bin/env bash
# power_table.py must stop on each broken input below, with the message given
set -uo pipefail
work=$1
shift
mkdir -p "$work"
signoff=${POWER_SIGNOFF:-build/signoff/fmd}
registers=${POWER_REGISTERS:-build/flow/synth/registers.tsv}

: > "$work/empty.vcd"
{ head -n 150000 $signoff/power/instances.tsv; sed -n 150001p $signoff/power/instances.tsv | cut -f 1-3; } > "$work/cut.tsv"
head -n 150000 $signoff/power/instances.tsv > "$work/short.tsv"
grep -v -E '^u_out\.(g_)?entry\[3\]\.?(data)?\[7\]' $registers > "$work/registers.tsv"
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.015; json.dump(report, open(sys.argv[2], "w"))' \
  $signoff/report.json "$work/report.json"

failed=0
expect() {
  local name=$1 message=$2 power=$3 registers=$4 report=$5
  shift 5
  local output
  if output=$(python3 scripts/power_table.py --power "$power" --registers "$registers" --report "$report" \
    --netlist $signoff/layout/final.v --vcd "$work/empty.vcd" --liberty "$@" 2>&1); then
    echo "$name: passed, a failure was expected"
    failed=1
  elif ! grep -qF "$message" <<< "$output"; then
    echo "$name: failed without '$message': $output"
    failed=1
  else
    echo "$name: fails as it should ($output)"
  fi
}

expect "power table cut in a line" "fields, 6 expected" "$work/cut.tsv" $registers $signoff/report.json "$@"
expect "power table cut at a line end" "differ" "$work/short.tsv" $registers $signoff/report.json "$@"
expect "missing power table" "missing" "$work/none.tsv" $registers $signoff/report.json "$@"
expect "flop without a group" "map to no register group" $signoff/power/instances.tsv "$work/registers.tsv" \
  $signoff/report.json "$@"
expect "report total off by 1.5%" "disagrees with report.json" $signoff/power/instances.tsv $registers \
  "$work/report.json" "$@"
exit $failed
