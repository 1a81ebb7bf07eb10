#!/bin/bash
# One unit bench with its verdict. Usage: bench.sh NAME OUT [RTL]
set -uo pipefail

[ $# -ge 2 ] || { echo "usage: bench.sh NAME OUT [RTL]"; exit 1; }
name=$1
out=$(realpath -m "$2")
here=$(cd "$(dirname "$0")" && pwd)
limit=${UNIT_TIMEOUT:-300}
log=$out/bench.log

fail() {
  echo "unit-$name: FAIL ($1)"
  exit 1
}

# tools and inputs
[ -n "${BENCH_SIM:-}" ] || fail "BENCH_SIM is not set (the simulator build command, tools/tools.mk)"
for tool in "${BENCH_SIM%% *}" python3 timeout realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -d "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog" ] || fail "no SRAM models under $PDK_ROOT"

# The scripts take their RTL folder and the RDS floors from the environment, so only the
# folder given here may reach them.
unset FMD_RTL FMD_PKG RDS_MIN_BLOCKS RDS_MIN_STATIONS
if [ $# -ge 3 ]; then
  [ -d "$3" ] || fail "no RTL folder $3"
  FMD_RTL=$(realpath "$3")
  export FMD_RTL
fi

# Each bench runs with its own short settings, written out here, and must print every pass
# line the stated number of times. A pass line is given as COUNT:PATTERN.
case $name in
  channelizer)
    command=(python3 "$here/channelizer/run.py" --taps 4 6 8 --cases prototype random --frames 20 --build "$out")
    pass_lines=("1:^6 passed, 0 failed$")
    ;;
  disc)
    command=(env BUILD_DIR="$out" bash "$here/disc/run.sh")
    pass_lines=("3:^disc bench PASSED$" "1:^disc bench: corrupted case failed as it must$")
    ;;
  stereo)
    command=(env BUILD_DIR="$out" bash "$here/stereo/run.sh")
    pass_lines=("4:^BENCH PASS$" "1:^stereo bench: corrupted case failed as it must$"
      "1:^audio limit bench: [0-9]+ vectors, [1-9][0-9]* words at 0x7fff, 0 mismatches$"
      "1:^audio limit bench: corrupted case failed as it must$")
    ;;
  rds)
    command=(env BUILD="$out" bash "$here/rds/run.sh")
    pass_lines=("1:^PASS$"
      "1:^rds bench: [0-9]+ blocks and [0-9]+ bursts in sync on [0-9]+ stations, equal to the model$")
    ;;
  control)
    command=(env BUILD_DIR="$out" bash "$here/control/run.sh" fifo regs bist macros out)
    pass_lines=("1:^5 passed, 0 failed$")
    for bench in fifo regs bist macros out; do
      pass_lines+=("1:^tb_$bench: [1-9][0-9]* passed, 0 failed$")
    done
    ;;
  *)
    fail "no unit bench called $name"
    ;;
esac

mkdir -p "$out"
rm -f "$log"
start=$SECONDS
timeout --kill-after=10 "$limit" "${command[@]}" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))
grep -v "^- " "$log"

# verdict
problems=()
if [ $status -eq 124 ]; then
  problems+=("time-out after $limit s")
elif [ $status -ne 0 ]; then
  problems+=("exit status $status")
fi
for entry in "${pass_lines[@]}"; do
  count=${entry%%:*}
  pattern=${entry#*:}
  seen=$(grep -cE "$pattern" "$log")
  [ "$seen" -eq "$count" ] || problems+=("$seen lines match '$pattern', $count expected")
done
if grep -qE "%Error|%Fatal|Traceback|Assertion failed" "$log"; then
  problems+=("error lines in the log")
fi

if [ ${#problems[@]} -ne 0 ]; then
  for problem in "${problems[@]}"; do
    echo "unit-$name: $problem"
  done
  fail "$seconds s, log in $log"
fi
echo "unit-$name: PASS ($seconds s)"
