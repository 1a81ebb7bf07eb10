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
planted_count=0

# plant BENCH FILE LINE EDIT FAILURE: applies the sed EDIT to the line of RTL/FILE that the sed
# address LINE selects, in a copy, runs BENCH on the copy and passes only if the bench fails with
# a line matching FAILURE. The address is a pattern, so that the fault follows its line when the
# RTL around it changes, and exactly one line must change.
plant() {
  local bench=$1 file=$2 line=$3 edit=$4 failure=$5
  planted_count=$((planted_count + 1))
  local folder=$out/$bench-${file%.sv}-$planted_count
  echo "=== $bench: $rtl/$file at $line"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$rtl" "$folder/rtl"
  sed -i "${line}${edit}" "$folder/rtl/$file"
  local changed
  changed=$(diff "$rtl/$file" "$folder/rtl/$file" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "$bench: $changed lines of $rtl/$file changed at $line, not one, no fault planted"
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
plant channelizer fmd_polyphase.sv '/assign path_sum_i =/' "s/33'sd512) >>> 10/33'sd256) >>> 10/" "(paths|bins|groups): FAIL"

# MPX rounded at bit 14 instead of bit 15
plant disc fmd_disc_filter.sv "/33'sd32768) >>> 16/" "s/33'sd32768) >>> 16/33'sd16384) >>> 16/" "^MISMATCH"

# audio rounded with bit 4 of the de-emphasis state instead of bit 5
plant stereo fmd_stereo_audio.sv "/18'(state_out\[5\])/" "s/18'(state_out\[5\])/18'(state_out[4])/" "^MISMATCH"

# the audio output limited to 0x7ffd instead of 0x7fff (the audio limit bench)
plant stereo fmd_stereo_audio.sv '/audio_left <= (audio_out/' "s/16'h7fff/16'h7ffd/" "audio_left 7ffd, model 7fff"

# block B expected after block D instead of block A
plant rds fmd_rds_sync.sv "/successor = 3'd0/" "s/successor = 3'd0/successor = 3'd1/" "^MISMATCH"

# sample FIFO full compare with one inverted Gray bit instead of two
plant control fmd_fifo_write.sv '/assign full =/' \
  "s/{~read_gray_sync\[4:3\], read_gray_sync\[2:0\]}/{~read_gray_sync[4], read_gray_sync[3:0]}/" "^FAIL [0-9]"

# the held BURST_CYCLES copy loaded in every cycle, as its gate always open
plant control fmd_regs_monitor.sv '/enable(burst_snapshot | ~rst_n)/' "s/\.enable(burst_snapshot | ~rst_n)/.enable(1'b1)/" "^FAIL [0-9].*BURST_CYCLES"

echo "$planted passed, $missed failed"
[ $missed -eq 0 ]
