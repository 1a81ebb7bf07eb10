# fmd synthesis for the layout flow
# usage: gatesyn tools/synth.tcl OUT_DIR [TAPS]
# RTL files, constraints and threads come from the environment (tools/tools.mk).

lassign $argv out_dir taps
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# libraries: standard cells first, since they set the units, SRAMs last
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# Scan flops are left to the scan swap after the floorplan, and the clock
# gates only come from the RTL's own wrapper.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}

# design
if {$taps ne ""} {
  read_rtl -top fmd -parameter TAPS=$taps {*}$::env(FMD_RTL)
} else {
  read_rtl -top fmd {*}$::env(FMD_RTL)
}

# Counting runs keep the units apart, so that cells can be counted by unit.
if {[info exists ::env(FMD_KEEP_UNITS)] && $::env(FMD_KEEP_UNITS) ne ""} {
  set_keep_hierarchy {*}$::env(FMD_KEEP_UNITS)
}

# Registers keep their names and stay even where equal or constant, so the
# sign-off RTL check and the scan chains see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(FMD_SDC)

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/fmd.v
write_register_record $out_dir/registers.tsv
