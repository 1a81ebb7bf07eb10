#!/usr/bin/env bash
# Equivalence of the placed netlist and the RTL: prove.sh [--fault]
#
# With --fault, out_valid and reg_ack are swapped in the netlist copy first,
# and the run passes only if the checker finds the difference.
set -uo pipefail

fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
fi

: "${EQ_DIR:?}" "${EQ_DB:?}" "${EQ_STAGES:?}" "${EQ_RTL:?}"
threads=${EQ_THREADS:-3}
wall=${EQ_WALL:-900}
synth_exe=${SYNTH_EXE:-gatesyn}
pnr_exe=${PNR_EXE:-laypnr}
equiv_exe=${EQUIV_EXE:-eqcheck}
parameters=()
if [ -n "${EQ_TAPS:-}" ]; then
  parameters=(-G "TAPS=$EQ_TAPS")
fi
repo=$(pwd)

fail() {
  echo "eqcheck: FAIL ($*)"
  exit 1
}

for input in "$EQ_DB" "$EQ_STAGES/hints.lec"; do
  [ -s "$input" ] || fail "missing $input"
done

# The checker refuses a path through a symbolic link and inputs inside its
# working folder, so it runs in the real folder with the inputs one below.
work=$(mkdir -p "$EQ_DIR" && cd "$EQ_DIR" && pwd -P) || fail "no working folder $EQ_DIR"
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/eqcheck.json" "$work/eqcheck.log" "$work/eqcheck.out"

# libraries, as in synthesis
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=(
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
library_args=()
liberty=""
for library in "${libraries[@]}"; do
  [ -s "$library" ] || fail "missing library $library"
  library=$(realpath "$library")
  library_args+=(--lib "$library")
  liberty="$liberty${liberty:+, }'$library'"
done

# placed netlist with the scan chains stitched, and a copy without scan_out
# and with the clock gate copies joined (their proofs go to join/)
rm -rf "$work/join"
EQ_DB=$(realpath "$EQ_DB") EQ_NETLIST=$work/in/fmd_placed.v EQ_NETLIST_NOSCAN=$work/in/fmd_placed_noscan.v \
  EQ_JOIN_DIR=$work/join EQ_JOIN_PROVER=$repo/scripts/gate_enable_proof.py EQ_JOIN_LIBERTY=$(realpath "${libraries[0]}") \
  EQ_JOIN_THREADS=$threads \
  "$pnr_exe" -exit -no_init -threads 1 "$repo/tools/eqcheck/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { grep -h 'not proven' "$work/write_netlist.log" | head -n 20; tail -n 5 "$work/write_netlist.log"; fail "netlist not written"; }
[ -s "$work/in/fmd_placed_noscan.v" ] || fail "netlist not written"
grep -h -E '^equivalence netlist: .*(joined|pins to prove)' "$work/write_netlist.log" | sed -e 's/^equivalence netlist/eqcheck/'

if [ $fault -eq 1 ]; then
  sed -i -e 's/\.X(out_valid)/.X(fault_swap)/' -e 's/\.X(reg_ack)/.X(out_valid)/' \
    -e 's/\.X(fault_swap)/.X(reg_ack)/' "$work/in/fmd_placed_noscan.v"
  [ "$(grep -c -E '\.X\((out_valid|reg_ack)\)' "$work/in/fmd_placed_noscan.v")" -eq 2 ] \
    || fail "the output buffers of out_valid and reg_ack were not found for the fault"
fi

# reference from the RTL, scan_out left out
# shellcheck disable=SC2086
"$synth_exe" ref --top fmd "${parameters[@]}" "${library_args[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  --remove-port scan_out --threads "$threads" $EQ_RTL > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; fail "reference not written"; }
echo "eqcheck: reference findings by kind (x takes golden_x: dont_care):"
grep -v -E '^(wire|memory|module|file|box) ' "$work/in/ref.findings" | cut -d' ' -f1 | sort | uniq -c

# synthesis stages as hints
cp -r "$EQ_STAGES" "$work/in/stages"

# job
sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
  "$repo/tools/eqcheck/fmd.job.in" > "$work/fmd.job"

# proof; a run past the budget is cut off and fails
start=$(date +%s)
(cd "$work" && timeout $((wall + 120)) "$equiv_exe" --config fmd.job > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict' "$work/eqcheck.out" | sed -e 's/^.*\] //' | cut -c1-600

if [ $fault -eq 1 ]; then
  [ $status -eq 1 ] || fail "exit $status on the swapped outputs, where 1 was expected, $seconds s"
  echo "eqcheck-fault: PASS (difference found in the swapped outputs, $seconds s)"
  exit 0
fi
[ $status -eq 0 ] || fail "exit $status, $seconds s, log in $work/eqcheck.out"
echo "eqcheck: PASS ($seconds s)"
