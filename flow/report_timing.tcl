# Placed timing at the slow corner: TIMING_DB with the constraints TIMING_SDC,
# read from the project's root, reported to TIMING_REPORT.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst path into each unit
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    dict set units $unit 1
  }
}
foreach unit [lsort [dict keys $units]] {
  group_path -name $unit -to [get_cells $unit.*]
}

# the interfaces whose budgets revision B moves
group_path -name output_stream -to [get_ports {out_valid out_data[*]}]
group_path -name output_ready -from [get_ports out_ready]
group_path -name front_end -from [get_ports {fe_valid fe_i[*] fe_q[*]}]

set report $::env(TIMING_REPORT)
set out [open $report w]
puts $out "constraints $::env(TIMING_SDC)"
puts $out "worst setup slack [format %.3f [sta::worst_slack -max]]"
puts $out "total negative setup slack [format %.3f [sta::total_negative_slack -max]]"
puts $out "hold worst slack [format %.3f [sta::worst_slack -min]]"
puts $out "hold total negative slack [format %.3f [sta::total_negative_slack -min]]"
close $out

report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
