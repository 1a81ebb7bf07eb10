#!/bin/bash
# fmd_stereo unit bench: model-made cases, RTL run in the simulator, bit-exact compare
# FMD_RTL points to another RTL folder, BUILD_DIR to another output folder.
set -euo pipefail
: "${BENCH_SIM:?BENCH_SIM is not set (the simulator build command, tools/tools.mk)}"

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${FMD_RTL:-$root/rtl}
build=${BUILD_DIR:-$root/build/stereo/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# generated tables must match their generator
(cd "$root/model" && python3 -m fmd_model.stereo sine) | diff -q - "$rtl/fmd_stereo_sine.sv"
(cd "$root/model" && python3 -m fmd_model.stereo taps) | diff -q - "$rtl/fmd_stereo_taps.sv"
(cd "$root/model" && python3 -c "
from fmd_model import stereo
assert (stereo.decimator_design() == stereo.DECIMATOR_TAPS).all(), 'decimator taps differ from their design'
")

python3 "$here/gen.py" --out "$build/fast" --bursts 300 --kp 0 --ki 4 --threshold 256
python3 "$here/gen.py" --out "$build/default" --bursts 120 --seed 2
python3 "$here/gen.py" --out "$build/corrupt" --bursts 80 --kp 0 --ki 4 --threshold 256 --seed 3 --corrupt

$BENCH_SIM --binary --timing -sv -j 2 --assert --top-module tb_stereo -Mdir "$build/obj" -o tb_stereo \
  -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  "$rtl/fmd_pkg.sv" "$rtl/fmd_clock_gate.sv" "$root/sim/sg13g2_slgcp_1.sv" "$rtl/fmd_sram_1p.sv" "$rtl"/fmd_stereo*.sv \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$here/tb_stereo.sv" > "$build/verilate.log" 2>&1 || { tail -20 "$build/verilate.log"; exit 1; }

passed() {
  grep -q "^BENCH PASS" "$1" && ! grep -q "BENCH FAIL\|%Error" "$1"
}

run() {
  "$build/obj/tb_stereo" "$@" > "$build/last.log" 2>&1 || true
  grep -v "^- " "$build/last.log"
  passed "$build/last.log"
}
run +dir="$build/fast" +bursts=300 +kp=0 +ki=4 +threshold=256
run +dir="$build/fast" +bursts=300 +kp=0 +ki=4 +threshold=256 +tight=1
run +dir="$build/default" +bursts=120 +kp=3 +ki=8 +threshold=512

# the audio output limit, from de-emphasis states above those the decoder can reach
python3 "$here/limit_gen.py" --out "$build/limit.hex"
python3 "$here/limit_gen.py" --out "$build/limit_corrupt.hex" --corrupt
$BENCH_SIM --binary --timing -sv -j 2 --assert --top-module tb_audio_limit -Mdir "$build/limit_obj" -o tb_audio_limit \
  -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  "$rtl/fmd_pkg.sv" "$rtl/fmd_clock_gate.sv" "$root/sim/sg13g2_slgcp_1.sv" "$rtl/fmd_stereo_audio.sv" \
  "$here/tb_audio_limit.sv" > "$build/limit_verilate.log" 2>&1 || { tail -20 "$build/limit_verilate.log"; exit 1; }
"$build/limit_obj/tb_audio_limit" +vectors="$build/limit.hex" > "$build/limit.log" 2>&1 || true
grep -v "^- " "$build/limit.log"
passed "$build/limit.log"
"$build/limit_obj/tb_audio_limit" +vectors="$build/limit_corrupt.hex" > "$build/limit_corrupt.log" 2>&1 || true
if passed "$build/limit_corrupt.log"; then
  echo "audio limit bench: corrupted case passed, the compare is broken"
  exit 1
fi
grep -m1 MISMATCH "$build/limit_corrupt.log"
echo "audio limit bench: corrupted case failed as it must"

# the compare must catch a single flipped bit
"$build/obj/tb_stereo" +dir="$build/corrupt" +bursts=80 +kp=0 +ki=4 +threshold=256 > "$build/corrupt.log" 2>&1 || true
if passed "$build/corrupt.log"; then
  echo "stereo bench: corrupted case passed, the compare is broken"
  exit 1
fi
grep -m1 MISMATCH "$build/corrupt.log"
echo "stereo bench: corrupted case failed as it must"
