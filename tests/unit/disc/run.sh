#!/bin/bash
# fmd_disc unit bench: model-made cases, RTL run in the simulator, bit-exact MPX compare
# FMD_RTL points to another RTL folder, BUILD_DIR to another output folder.
set -euo pipefail
: "${BENCH_SIM:?BENCH_SIM is not set (the simulator build command, tools/tools.mk)}"

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${FMD_RTL:-$root/rtl}
build=${BUILD_DIR:-$root/build/disc/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# generated table must match its generator
(cd "$root/model" && python3 -m fmd_model.disc sine) | diff -q - "$rtl/fmd_disc_sine.sv"

python3 "$here/gen.py" --out "$build/default" --bursts 10
python3 "$here/gen.py" --out "$build/gains" --bursts 8 --kp 2 --ki 4 --seed 2
python3 "$here/gen.py" --out "$build/clear" --bursts 6 --group0 5 --clear-frame 21
python3 "$here/gen.py" --out "$build/corrupt" --bursts 4 --corrupt

$BENCH_SIM --binary --timing -sv -j 2 --top-module tb_disc -Mdir "$build/obj" -o tb_disc \
  -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  "$rtl/fmd_pkg.sv" "$rtl/fmd_clock_gate.sv" "$root/sim/sg13g2_slgcp_1.sv" "$rtl/fmd_sram_1p.sv" "$rtl"/fmd_disc*.sv \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$here/tb_disc.sv" > "$build/verilate.log" 2>&1 || { tail -20 "$build/verilate.log"; exit 1; }

"$build/obj/tb_disc" +dir="$build/default" +bursts=10 +kp=0 +ki=8 +group0=3
"$build/obj/tb_disc" +dir="$build/gains" +bursts=8 +kp=2 +ki=4 +group0=6
"$build/obj/tb_disc" +dir="$build/clear" +bursts=6 +kp=0 +ki=8 +group0=5 +clear_frame=21

# the compare must catch a single flipped bit
if "$build/obj/tb_disc" +dir="$build/corrupt" +bursts=4 +kp=0 +ki=8 > "$build/corrupt.log" 2>&1; then
  echo "disc bench: corrupted case passed, the compare is broken"
  exit 1
fi
grep -m1 MISMATCH "$build/corrupt.log"
echo "disc bench: corrupted case failed as it must"
