# Static IR drop of IR_DB at the typical corner, fed only where the chip's
# TopMetal2 straps cross the block's TopMetal1 straps (IR_VSRC_DIR). Any rail
# over IR_LIMIT_PCT fails.

foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IR_DB)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] kit_resistance.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Every net toggles in a fifth of the core cycles, clocks in every one. The
# timer's default instead carries 10% input activity through the logic, which
# gave the CORDIC's XOR chains up to 0.3 mW a cell, a hot spot that no
# workload comes near (run 011).
set activity 0.2
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

set volts 1.2
set report [open $::env(IR_REPORT) w]
puts $report "database $::env(IR_DB)"
puts $report "typical corner, $volts V, activity $activity, fed at the TopMetal2 crossings"
puts $report [format "power %.1f mW" [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]]

set failed 0
foreach {net supply} [list VDD $volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $supply
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $::env(IR_VSRC_DIR)/$net.vsrc \
      -voltage_file [file rootname $::env(IR_REPORT)]_$net.csv
  }
  puts $text
  if {![regexp {Worstcase IR drop: *([-\d.e+]+)} $text -> drop]} {
    close $report
    error "ir: no worst-case drop reported for $net"
  }
  set percent [expr {100.0 * $drop / $volts}]
  puts $report [format "%s worst drop %.2f mV, %.2f%%" $net [expr {$drop * 1e3}] $percent]
  if {$percent > $::env(IR_LIMIT_PCT)} {
    set failed 1
  }
}
puts $report [expr {$failed ? "FAIL" : "PASS"}]
close $report
if {$failed} {
  error "ir: a rail drops more than $::env(IR_LIMIT_PCT)%"
}
