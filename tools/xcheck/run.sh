#!/usr/bin/env bash
# Four-state reset check: run.sh rtl | fault | netlist NETLIST
#
# fault runs the RTL with the output stage's reset cut and passes only if
# the check reports out_valid unknown.
set -uo pipefail

kind=${1:?rtl, fault or netlist}
: "${XCHECK_DIR:?}" "${XCHECK_RTL:?}"
sim_exe=${SIM_EXE:-poppy}
threads=${XCHECK_THREADS:-3}
limit=${XCHECK_TIMEOUT:-300}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=tests/xcheck/fmd_xcheck_tb.sv

fail() {
  echo "xcheck $kind: FAIL ($*)"
  exit 1
}

mkdir -p "$XCHECK_DIR"
list=$XCHECK_DIR/$kind.f
log=$XCHECK_DIR/$kind.log
options=(--top fmd_xcheck_tb --seed 1 --timescale 1ns/1ps +define+FUNCTIONAL --threads 1 --build-threads "$threads")

# sources: the design, the models it needs and the bench
case $kind in
  rtl | fault)
    printf '%s\n' $XCHECK_RTL sim/sg13g2_slgcp_1.sv > "$list"
    ;;
  netlist)
    netlist=${2:?netlist file}
    [ -s "$netlist" ] || fail "missing $netlist"
    printf '%s\n' "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$netlist" > "$list"
    options+=(-nospecify)
    ;;
  *)
    fail "unknown kind"
    ;;
esac
for model in RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  echo "$sram/$model.v" >> "$list"
done
echo "$bench" >> "$list"
while read -r source; do
  [ -s "$source" ] || fail "missing $source"
done < "$list"
if [ "$kind" = fault ]; then
  options+=(+define+FMD_XCHECK_FAULT)
fi

start=$(date +%s)
timeout "$limit" "$sim_exe" sim -f "$list" "${options[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -ne 124 ] || fail "time-out after $limit s, log in $log"

if [ "$kind" = fault ]; then
  [ $status -ne 0 ] || fail "the run passed with the output stage's reset cut"
  grep -m 1 'XCHECK MISS.*out_valid is unknown' "$log" || fail "no miss reported on out_valid, log in $log"
  echo "xcheck fault: PASS (out_valid reported unknown, $seconds s)"
  exit 0
fi

grep -E '^XCHECK (PASS|FAIL|words)|^xcheck:' "$log"

# A pass needs the simulator's exit 0, the bench's own pass line and a clean log.
summary=$(grep -E '^xcheck: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
[ $status -eq 0 ] || fail "exit $status, log in $log"
[ -n "$summary" ] || fail "no summary line, log in $log"
[ "${summary#*passed, }" = "0 failed" ] || fail "$summary"
[ "$(tail -n 1 "$log")" = "XCHECK PASS" ] || fail "the run did not reach its end, log in $log"
! grep -q -E 'XCHECK MISS|ERROR|Error|error:' "$log" || fail "errors in $log"
echo "xcheck $kind: PASS ($seconds s)"
