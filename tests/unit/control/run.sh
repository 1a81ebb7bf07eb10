#!/bin/bash
# Control unit benches: sample FIFO, register port, memory test access, output stream.
# Usage: run.sh [bench ...]. FMD_PKG and FMD_RTL point to another package file or RTL folder,
# BUILD_DIR to another output folder.
set -u
: "${BENCH_SIM:?BENCH_SIM is not set (the simulator build command, tools/tools.mk)}"
top=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
rtl=${FMD_RTL:-$top/rtl}
here=$top/tests/unit/control
out=${BUILD_DIR:-$top/build/ctrl/unit}
pkg=${FMD_PKG:-$rtl/fmd_pkg.sv}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

gate="$rtl/fmd_clock_gate.sv $top/sim/sg13g2_slgcp_1.sv"

files_fifo="$gate $rtl/fmd_sync.sv $rtl/fmd_reset_sync.sv $rtl/fmd_fifo_write.sv $rtl/fmd_fifo_read.sv $rtl/fmd_fe_fifo.sv"
files_regs="$gate $rtl/fmd_sync.sv $rtl/fmd_reset_sync.sv $rtl/fmd_regs_host.sv $rtl/fmd_regs_table.sv $rtl/fmd_regs_monitor.sv $rtl/fmd_regs.sv"
files_bist="$gate $rtl/fmd_reset_sync.sv $rtl/fmd_bist.sv"
files_macros="$gate $rtl/fmd_reset_sync.sv $rtl/fmd_bist.sv $rtl/fmd_sram_1p.sv $rtl/fmd_sram_2p.sv \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
files_out="$gate $rtl/fmd_reset_sync.sv $rtl/fmd_out_port.sv $rtl/fmd_out.sv"

benches=${*:-fifo regs bist macros out}
passed=0
failed=0
for bench in $benches; do
  eval "files=\$files_$bench"
  log=$out/tb_$bench.log
  if ! $BENCH_SIM --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
      --top-module tb_$bench -Mdir "$out/obj_$bench" -o sim \
      "$pkg" $files "$here/tb_$bench.sv" > "$out/build_$bench.log" 2>&1; then
    echo "tb_$bench: build failed, see $out/build_$bench.log"
    failed=$((failed + 1))
    continue
  fi
  timeout 120 "$out/obj_$bench/sim" > "$log" 2>&1
  status=$?
  grep -v "^- " "$log" | tail -n 20
  if [ $status -eq 0 ] && grep -q "^tb_$bench: [1-9][0-9]* passed, 0 failed$" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
