#!/bin/bash
# fmd_rds unit bench against the model, built in BUILD (build/rds by default)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/rds}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

python3 "$root/tests/unit/rds/make_vectors.py" --out "$build/vectors" "$@"
bursts=$(wc -l < "$build/vectors/expected.hex")

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module tb_fmd_rds -Mdir "$build/obj" -o tb_fmd_rds \
  "$root/rtl/fmd_pkg.sv" "$root/rtl/fmd_sram_1p.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/rtl/fmd_rds_sine.sv" "$root/rtl/fmd_rds_mixer.sv" "$root/rtl/fmd_rds_sync.sv" \
  "$root/rtl/fmd_rds_track.sv" "$root/rtl/fmd_rds.sv" "$root/tests/unit/rds/tb_fmd_rds.sv" \
  > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

"$build/obj/tb_fmd_rds" +stimulus="$build/vectors/stimulus.hex" +expected="$build/vectors/expected.hex" +bursts="$bursts"
