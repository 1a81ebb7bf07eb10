# Timing of TIMING_DB with TIMING_SDC at TIMING_CORNER, to TIMING_REPORT.

set corner slow
if {[info exists ::env(TIMING_CORNER)] && $::env(TIMING_CORNER) ne ""} {
  set corner $::env(TIMING_CORNER)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)

# wires extracted once routed, estimated before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Behind the clock tree the port budgets count from its mean arrival.
set ::clock_tree_built [expr {[llength [get_cells -quiet clk_core_trunk_*]] > 0}]
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed wires are read as the sign-off reads them: extracted from the DEF
# (TIMING_SPEF, flow/extract.tcl), with the wire capacitance 12% up at the
# slow corner and 12% down at the fast one.
if {$routed} {
  source [file join [file dirname [info script]] read_parasitics.tcl]
  set scale [read_corner_spef $::env(TIMING_SPEF) $corner]
  set wires "extracted, capacitance x$scale"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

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

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set report $::env(TIMING_REPORT)
set out [open $report w]
puts $out "constraints $::env(TIMING_SDC), $corner corner, wires $wires, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $out "worst setup slack [format %.3f $setup]"
puts $out "total negative setup slack [format %.3f [sta::total_negative_slack -max]]"
puts $out "hold worst slack [format %.3f $hold]"
puts $out "hold total negative slack [format %.3f [sta::total_negative_slack -min]]"
close $out

report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report

# any negative slack fails when TIMING_LIMITS is set
if {[info exists ::env(TIMING_LIMITS)] && $::env(TIMING_LIMITS) ne ""} {
  if {$setup < 0 || $hold < 0} {
    error [format "timing: %s at the %s corner misses, setup %.3f ns, hold %.3f ns" $::env(TIMING_SDC) $corner $setup $hold]
  }
}
