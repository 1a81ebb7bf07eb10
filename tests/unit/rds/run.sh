#!/bin/bash
# fmd_rds unit bench against the model, built in BUILD (build/rds by default)
# FMD_RTL points to another RTL folder. Arguments go to make_vectors.py.
set -euo pipefail
: "${BENCH_SIM:?BENCH_SIM is not set (the simulator build command, tools/tools.mk)}"

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${FMD_RTL:-$root/rtl}
build=${BUILD:-$root/build/rds}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
mkdir -p "$build"

python3 "$root/tests/unit/rds/make_vectors.py" --out "$build/vectors" "$@" | tee "$build/vectors.log"
bursts=$(wc -l < "$build/vectors/expected.hex")

$BENCH_SIM --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module tb_fmd_rds -Mdir "$build/obj" -o tb_fmd_rds \
  "$rtl/fmd_pkg.sv" "$rtl/fmd_clock_gate.sv" "$root/sim/sg13g2_slgcp_1.sv" "$rtl/fmd_sram_1p.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$rtl/fmd_rds_sine.sv" "$rtl/fmd_rds_mixer.sv" "$rtl/fmd_rds_sync.sv" \
  "$rtl/fmd_rds_track.sv" "$rtl/fmd_rds.sv" "$root/tests/unit/rds/tb_fmd_rds.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/tb_fmd_rds" +stimulus="$build/vectors/stimulus.hex" +expected="$build/vectors/expected.hex" +bursts="$bursts" \
  | tee "$build/sim.log"

# A run that never reaches block sync compares no block and still passes the testbench, so the
# blocks and bursts in sync must equal the model's and reach the floors of the default vectors
# (8 blocks, three stations in sync). Shorter vectors need lower floors.
min_blocks=${RDS_MIN_BLOCKS:-8}
min_stations=${RDS_MIN_STATIONS:-3}
read -r model_blocks model_synced model_stations < <(awk '
  /^station [0-9]+: [0-9]+ blocks,/ { blocks += $3; synced += $(NF - 1); stations += ($(NF - 1) > 0); lines++ }
  END { if (lines) print blocks, synced, stations }' "$build/vectors.log") \
  || { echo "rds bench: no station lines in $build/vectors.log"; exit 1; }
read -r rtl_blocks rtl_synced < <(awk '
  /^bursts [0-9]+ checked [0-9]+ blocks [0-9]+ bursts in sync [0-9]+ mismatches 0$/ { print $6, $10 }' "$build/sim.log") \
  || { echo "rds bench: no summary line in $build/sim.log"; exit 1; }
if [ "$rtl_blocks" -ne "$model_blocks" ] || [ "$rtl_synced" -ne "$model_synced" ]; then
  echo "rds bench: RTL gave $rtl_blocks blocks and $rtl_synced bursts in sync, model $model_blocks and $model_synced"
  exit 1
fi
if [ "$model_blocks" -lt "$min_blocks" ] || [ "$model_stations" -lt "$min_stations" ]; then
  echo "rds bench: $model_blocks blocks on $model_stations stations in sync, below the floors of $min_blocks and $min_stations"
  exit 1
fi
echo "rds bench: $rtl_blocks blocks and $rtl_synced bursts in sync on $model_stations stations, equal to the model"
