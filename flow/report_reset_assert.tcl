# Core reset assertion into the SRAMs' access enables, slow corner, to RESET_REPORT
#
# The core reset falls at u_core_reset's last stage and clears the core
# through the reset tree, and what the cleared registers drive settles only
# after the next edge. The SRAMs' access enables (MEN, BIST_MEN) must
# therefore be blocked by the synchronized reset itself, on a plain data
# path that settles within one period, so that no macro is accessed while the
# rest of the core settles. The clear arcs stay untimed here, because a path
# through them is not the one that blocks.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESET_DB)
set ::clock_tree_built 1
read_sdc constraints/fmd_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# RESET_ASSERT_PERIOD redefines clk_core, for the test with a period too short for the path
if {[info exists ::env(RESET_ASSERT_PERIOD)] && $::env(RESET_ASSERT_PERIOD) ne ""} {
  create_clock -name clk_core -period $::env(RESET_ASSERT_PERIOD) [get_ports clk_core]
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] read_parasitics.tcl]
set scale [read_corner_spef $::env(RESET_SPEF) slow]

set clear_arcs 0
set sta_preset_clear_arcs_enabled $clear_arcs

set block [ord::get_db_block]
set failures {}

# driver of a net, empty at a port or an open net
proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# first cell above an input pin that is not a buffer, inverter or delay cell
proc source_of {iterm} {
  set net [$iterm getNet]
  while {[set out [driver $net]] ne ""} {
    set inst [$out getInst]
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc is_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

# Clear and preset pins not tied off. Tie nets can carry buffers from the
# repair of their fanout, so the tie is looked for above them.
proc clears {inst} {
  set found {}
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set cell [source_of $iterm]
    if {$cell ne "" && [string match sg13g2_tie* [[$cell getMaster] getName]]} continue
    lappend found $pin
  }
  return $found
}

# stage[1] of the core reset synchronizer
set stage ""
foreach inst [$block getInsts] {
  if {[regexp {^u_core_reset\.stage\\?\[1\\?\]} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set stage $inst
  }
}
if {$stage eq ""} {
  error "reset assert: no u_core_reset.stage\[1\] register in $::env(RESET_DB)"
}
set start [sta::db_to_sta_pin [$stage findITerm CLK]]
set start_name [get_full_name $start]
if {[llength [clears $stage]]} {
  lappend failures "$start_name: [join [clears $stage] {, }] connected, so the core reset is still asserted asynchronously"
}

# interface registers that drive an SRAM's access enable
set macros {}
set registers [dict create]
set gates [dict create]
set with_reset [dict create]
set tied 0
set other 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![regexp {^[AB]_(BIST_)?MEN$} [[$iterm getMTerm] getName]]} continue
    set cell [source_of $iterm]
    if {$cell eq ""} {
      incr other
    } elseif {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
      incr tied
    } elseif {[is_gate $cell]} {
      dict set gates [$cell getName] $cell
    } elseif {[[$cell getMaster] isSequential]} {
      if {[llength [clears $cell]]} {
        dict set with_reset [$cell getName] 1
      } else {
        dict set registers [$cell getName] $cell
      }
    } else {
      incr other
    }
  }
}

set endpoints {}
dict for {name cell} $registers {
  lappend endpoints [sta::db_to_sta_pin [$cell findITerm D]]
}
if {[llength $macros] != 15} {
  lappend failures "[llength $macros] SRAM macros found, not 15"
}
if {![llength $endpoints]} {
  error "reset assert: no interface register found at the SRAMs' access enables"
}

# worst path into each endpoint
set paths [find_timing_paths -from $start -to $endpoints -path_delay max \
  -group_path_count [llength $endpoints] -endpoint_path_count 1 -unique_paths_to_endpoint]

# A path crosses a clear arc where a clear or preset pin is followed by the output of its cell.
proc clear_pin {path} {
  set previous ""
  foreach pin [lreverse [$path pins]] {
    if {$previous ne "" && [get_property $previous lib_pin_name] in {RESET_B SET_B}
        && [$previous instance] eq [$pin instance]} {
      return $previous
    }
    set previous $pin
  }
  return ""
}

set timed [dict create]
set elsewhere [dict create]
set through_clear 0
set negative 0
set worst ""
foreach path_end $paths {
  set end_name [get_full_name [$path_end pin]]
  if {[dict exists $timed $end_name]} continue
  set slack [sta::time_sta_ui [$path_end slack]]
  dict set timed $end_name $slack
  set path [$path_end path]
  set first [$path_end startpoint]
  if {[$first instance] ne [$start instance]} {
    dict set elsewhere $end_name [get_full_name $first]
  }
  if {[clear_pin $path] ne ""} {
    incr through_clear
  }
  if {$slack < 0} {
    incr negative
  }
  if {$worst eq "" || $slack < $worst_slack} {
    set worst $path_end
    set worst_slack $slack
  }
}

# report
set report [open $::env(RESET_REPORT) w]
proc line {text} {
  puts $::report $text
  puts "reset assert: $text"
}
line "database $::env(RESET_DB)"
line "constraints constraints/fmd_func.sdc, slow corner, wires extracted, capacitance x$scale, clocks propagated"
line [format "clk_core period %.3f ns" [get_property [get_clocks clk_core] period]]
line "sta_preset_clear_arcs_enabled $clear_arcs"
line "start $start_name"
line ""
line "SRAM macros [llength $macros]"
line "reset-less enable registers [dict size $registers]"
line "enable registers with a reset, left out [dict size $with_reset]"
line "enables tied off $tied"
line "enables driven by ports or logic $other"
line "endpoints [llength $endpoints]"
line ""
line "endpoints timed [dict size $timed]"
line "endpoints without a path from the start [expr {[llength $endpoints] - [dict size $timed]}]"
line "paths through a clear arc $through_clear"
line "endpoints with negative slack $negative"

if {$worst ne ""} {
  set worst_path [$worst path]
  set worst_end [get_full_name [$worst pin]]
  set worst_clear [clear_pin $worst_path]
  line [format "worst slack %.3f ns" $worst_slack]
  line "worst path from [get_full_name [[$worst startpoint] instance]] to $worst_end"
  if {$worst_clear ne ""} {
    line "worst path clears at [get_full_name $worst_clear]"
  } else {
    line "worst path crosses no clear arc"
  }
  line ""
  with_output_to_variable text {
    report_checks -from $start -to [$worst pin] -path_delay max -fields {slew cap fanout} -digits 3
  }
  puts $report $text
  if {[string first "Startpoint: [get_full_name [$start instance]]\n" $text] < 0 || ![regexp {(-?[0-9.]+)\s+slack} $text -> reported]} {
    lappend failures "the worst path report has no startpoint [get_full_name [$start instance]] or no slack"
  } elseif {abs($reported - $worst_slack) > 0.0015} {
    lappend failures [format "the worst path report gives slack %.3f, not %.3f" $reported $worst_slack]
  }

  line "worst endpoints"
  set ranked [lsort -real -stride 2 -index 1 [dict get $timed]]
  foreach {name slack} [lrange $ranked 0 39] {
    line [format "  %8.3f  %s" $slack $name]
  }
  line ""
}

# verdict
if {![dict size $timed]} {
  lappend failures "no endpoint has a path from $start_name"
}
if {[dict size $elsewhere]} {
  lassign [lrange [dict get $elsewhere] 0 1] end_name first
  lappend failures "[dict size $elsewhere] paths start away from $start_name, the first at $first into $end_name"
}
set untimed [expr {[llength $endpoints] - [dict size $timed]}]
if {$untimed} {
  lappend failures "$untimed enable registers have no path from $start_name, so the reset does not block them"
}
if {[dict size $with_reset]} {
  lappend failures "[dict size $with_reset] enable registers have a reset"
}
if {$other} {
  lappend failures "$other enables come from a port or logic, not from a register"
}
if {$negative} {
  lappend failures [format "%d endpoints with negative slack, worst %.3f ns" $negative $worst_slack]
}
foreach failure $failures {
  line "FAIL $failure"
}
if {[llength $failures]} {
  close $report
  error "reset assert: [llength $failures] checks failed"
}
line [format "PASS worst slack %.3f ns over %d endpoints" $worst_slack [dict size $timed]]
close $report
