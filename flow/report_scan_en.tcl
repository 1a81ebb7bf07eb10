# Paths from scan_en and test_mode into each clock domain of SCAN_EN_DB with
# SCAN_EN_SDC at SCAN_EN_CORNER, to SCAN_EN_REPORT.

set corner $::env(SCAN_EN_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SCAN_EN_DB)

set ::clock_tree_built [expr {[llength [get_cells -quiet clk_core_trunk_*]] > 0}]
if {!$::clock_tree_built} {
  error "scan_en timing: $::env(SCAN_EN_DB) has no clock tree"
}
read_sdc $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] read_parasitics.tcl]
set scale [read_corner_spef $::env(SCAN_EN_SPEF) $corner]

# test inputs of the clock gates and scan enables of the scan flops
set gate_pins {}
set scan_pins {}
foreach pin [get_pins */SCE] {
  set cell [[[$pin instance] cell] name]
  if {$cell eq "sg13g2_slgcp_1"} {
    lappend gate_pins $pin
  } elseif {[string match sg13g2_sdf* $cell]} {
    lappend scan_pins $pin
  }
}
if {![llength $gate_pins] || ![llength $scan_pins]} {
  error "scan_en timing: [llength $gate_pins] gate test inputs and [llength $scan_pins] scan enables found"
}

set report $::env(SCAN_EN_REPORT)
set out [open $report w]
puts $out "scan_en timing: constraints $::env(SCAN_EN_SDC), $corner corner, wires extracted, capacitance x$scale"
puts $out "gate test inputs [llength $gate_pins], scan enables [llength $scan_pins]"
close $out

# Each section holds the worst path of its kind, or none.
foreach port {scan_en test_mode} {
  foreach clock {clk_core clk_fe clk_reg} {
    foreach {check delay} {setup max hold min} {
      foreach {kind through} [list gate $gate_pins scan $scan_pins any {}] {
        set options [list -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
          -group_path_count 1 -format full -digits 3]
        if {$kind ne "any"} {
          lappend options -through $through
        }
        set out [open $report a]
        puts $out "section $port $clock $check $kind"
        close $out
        report_checks {*}$options >> $report
      }
    }
  }
}

set out [open $report a]
puts $out "end of report"
close $out
