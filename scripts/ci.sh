#!/usr/bin/env bash
# Every check that CI runs, each counted as passed or failed
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED ($((SECONDS - start)) s)"
  fi
}

# The sign-off's function checks need only the sources and leave most cores idle for much of
# their time, so they start first, run beside the other steps and are counted last.
mkdir -p build
signoff_log=build/signoff-ci.log
signoff_start=$SECONDS
{ make --no-print-directory rtl-v12 && \
    signoff run signoff/fmd_compact.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci; } \
  > "$signoff_log" 2>&1 &
signoff_pid=$!

signoff_function() {
  local status=0
  wait "$signoff_pid" || status=$?
  cat "$signoff_log"
  echo "sign-off function checks: $((SECONDS - signoff_start)) s from their start"
  return "$status"
}

step "model cases match the model" python3 model/make_cases.py --check
step "RDS case matches the model" python3 model/make_rds_case.py --check
step "channelizer unit bench" make unit-channelizer
step "discriminator unit bench" make unit-disc
step "stereo decoder unit bench" make unit-stereo
step "RDS decoder unit bench, block sync and blocks" make unit-rds
step "control unit benches (fifo, regs, bist, macros, out)" make unit-control
step "unit benches fail on planted faults" make unit-faults
step "unit benches on the release 2.0 RTL, with their port changes" make unit-v12
step "unit benches fail on planted faults in the release 2.0 RTL" make unit-faults-v12
step "memory test entered in a burst, coefficient accesses in pauses, SRAM enables and output hold in every run, release 2.0 RTL" make bench-extra-v12
step "pauses with samples waiting, and failing on the release 1.2 RTL" make bench-pause-run bench-pause-run-test
step "register port against core and port resets, and failing on the release 1.2 RTL" make bench-regs-reset bench-regs-reset-test
step "writes acknowledged in a 200 ns core reset with the host at its latest drop, and failing with the request flop never set" make bench-ack-reset bench-ack-reset-test
step "pauses with a jittered source, and failing on the RTL of run 053" make bench-pause-jitter bench-pause-jitter-test
step "front-end rate bound with even, fixed and jittered sources, and failing on the third patch's RTL" make bench-rate-bound bench-rate-bound-test
step "workload at the front-end rate bound on the release 2.0 RTL, and failing on the third patch's RTL" make bench-rate-v12 bench-rate-v12-test
step "bist_rdata after a core reset with either synchronizer late, and failing on the RTL of run 053" make bench-bist-reset bench-bist-reset-test
step "SRAM enable monitor fails on planted faults" make bench-sram-pins-test
step "memory test entry at a group start fails on a planted fault" make bench-clear-test
step "output hold: memory test entries in port loads, short testbench runs, release 2.0 RTL" make out-hold
step "output hold monitor fails on the release 1.1 RTL" make out-hold-test
step "workload at the front-end rate bound, and failing past it" make bench-rate bench-rate-test
step "flow through placement, floorplan check, early sign-off" make ci
step "compact flow through placement, floorplan check, early sign-off" make compact-ci
step "no asynchronous reset into the coefficient banks' interface registers, and failing on the release 1.2 RTL" make compact-coef-reset coef-reset-test
step "equivalence of the placed netlist with the RTL" make equiv
step "four-state reset check" make xcheck
step "four-state reset check of the release 2.0 RTL" make xcheck-v12
step "enable-only logic report on known and broken netlists" make enable-cone-test
step "sign-off function checks of release 2.0 (testbench, coverage, mutants)" signoff_function

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
