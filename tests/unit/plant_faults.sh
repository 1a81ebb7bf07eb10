#!/bin/bash
# Every unit bench must fail on a copy of rtl/ with one line changed in its unit.
# Usage: plant_faults.sh [OUT [RTL [TESTS]]], build/unit/faults, rtl and tests/unit by default.
# TESTS is a folder of unit benches (bench.sh), such as a patched copy of tests/unit.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/unit/faults}
rtl=${2:-rtl}
tests=${3:-tests/unit}
[ -d "$rtl" ] || { echo "no RTL folder $rtl"; exit 1; }
[ -f "$tests/bench.sh" ] || { echo "no bench.sh in $tests"; exit 1; }
mkdir -p "$out"
exec > >(tee "$out/report.log") 2>&1

planted=0
missed=0

# plant BENCH FILE LINE EDIT FAILURE: applies the sed EDIT to line LINE of RTL/FILE in a copy,
# runs BENCH on the copy and passes only if the bench fails with a line matching FAILURE
plant() {
  local bench=$1 file=$2 line=$3 edit=$4 failure=$5
  local folder=$out/$bench-${file%.sv}-$line
  echo "=== $bench: $rtl/$file:$line"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$rtl" "$folder/rtl"
  sed -i "${line}${edit}" "$folder/rtl/$file"
  if cmp -s "$rtl/$file" "$folder/rtl/$file"; then
    echo "$bench: line $line of $rtl/$file does not match the edit, no fault planted"
    missed=$((missed + 1))
    return
  fi
  diff "$rtl/$file" "$folder/rtl/$file"

  local start=$SECONDS
  if bash "$tests/bench.sh" "$bench" "$folder/run" "$folder/rtl" > "$folder/bench.out" 2>&1; then
    echo "$bench: bench passed with the fault ($((SECONDS - start)) s), see $folder/bench.out"
    missed=$((missed + 1))
  elif grep -qE "$failure" "$folder/run/bench.log"; then
    echo "$bench: bench failed as it must ($((SECONDS - start)) s)"
    grep -m3 -E "$failure" "$folder/run/bench.log"
    tail -n 1 "$folder/bench.out"
    planted=$((planted + 1))
  else
    echo "$bench: bench failed, but with no compare failure ($((SECONDS - start)) s), see $folder/bench.out"
    tail -n 5 "$folder/bench.out"
    missed=$((missed + 1))
  fi
}

# path sums rounded at bit 8 instead of bit 9
plant channelizer fmd_polyphase.sv 478 "s/33'sd512) >>> 10/33'sd256) >>> 10/" "(paths|bins|groups): FAIL"

# MPX rounded at bit 14 instead of bit 15
plant disc fmd_disc_filter.sv 69 "s/33'sd32768) >>> 16/33'sd16384) >>> 16/" "^MISMATCH"

# audio rounded with bit 4 of the de-emphasis state instead of bit 5
plant stereo fmd_stereo_audio.sv 124 "s/18'(state_out\[5\])/18'(state_out[4])/" "^MISMATCH"

# the audio output limited to 0x7ffd instead of 0x7fff (the audio limit bench)
plant stereo fmd_stereo_audio.sv 132 "s/16'h7fff/16'h7ffd/" "audio_left 7ffd, model 7fff"

# block B expected after block D instead of block A
plant rds fmd_rds_sync.sv 59 "s/successor = 3'd0/successor = 3'd1/" "^MISMATCH"

# sample FIFO full compare with one inverted Gray bit instead of two
plant control fmd_fifo_write.sv 48 \
  "s/{~read_gray_sync\[4:3\], read_gray_sync\[2:0\]}/{~read_gray_sync[4], read_gray_sync[3:0]}/" "^FAIL [0-9]"

# the held BURST_CYCLES copy loaded in every cycle, as its gate always open
plant control fmd_regs_monitor.sv 47 "s/\.enable(burst_snapshot | ~rst_n)/.enable(1'b1)/" "^FAIL [0-9].*BURST_CYCLES"

echo "$planted passed, $missed failed"
[ $missed -eq 0 ]
