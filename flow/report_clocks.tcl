# Clock insertion delay and skew of CLOCK_DB at the slow corner, to CLOCK_REPORT.

set insertion_limit 3.0
set skew_limit 0.6
set output_limit 2.0

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Wires as extracted once the design is routed, else as estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source [file join [file dirname [info script]] read_parasitics.tcl]
  read_corner_spef $::env(CLOCK_SPEF) slow
  set wires "extracted from the DEF, capacitance x1.12"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# Latency of a rising edge at a pin, midway between early and late arrival.
proc latency {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# count, least, mean and most of a list
proc summary {values} {
  set sorted [lsort -real $values]
  list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Clock gates between a clock pin and its port, nearest last.
proc gates_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      lappend found $driver
      set next [$driver findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
      set next [$driver findITerm A]
    } else {
      break
    }
    set net [$next getNet]
  }
  return $found
}

# A gate whose enable is tied low passes the clock in test mode alone.
proc held_off {gate} {
  set net [[$gate findITerm GATE] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tielo* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set report [open $::env(CLOCK_REPORT) w]
proc line {text} {
  puts $::report $text
  puts "clocks: $text"
}
set failures {}
set counts [dict create]

line "database $::env(CLOCK_DB)"
line "constraints $::env(CLOCK_SDC), slow corner, wires $wires"
line "latency in ns, midway between early and late arrival"
line ""
line [format "%-9s %-28s %6s %7s %7s %7s" clock group pins min mean max]

# CLOCK_DUMP names a file for the latency of every register and SRAM clock pin
set dump ""
if {[info exists ::env(CLOCK_DUMP)] && $::env(CLOCK_DUMP) ne ""} {
  set dump [open $::env(CLOCK_DUMP) w]
}

foreach clock {clk_core clk_fe clk_reg} {
  set groups [dict create]
  set srams [dict create]
  set wrappers [dict create]
  set unclocked 0
  set held 0
  set gated 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set above [gates_above $iterm]
    set value [latency $pin $clock]
    if {$value eq ""} {
      set off 0
      foreach gate $above {
        if {[held_off $gate]} {
          set off 1
        }
      }
      if {$off} {
        incr held
      } else {
        incr unclocked
      }
      continue
    }
    if {$dump ne ""} {
      puts $dump [format "%s %s %.3f %s" $clock $name $value [lmap gate $above {$gate getName}]]
    }
    if {[llength $above] > 1 || ([llength $above] == 1 && ![string match u_gate_* [[lindex $above 0] getName]])} {
      incr gated
    }
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      dict lappend groups "SRAM clock pins" $value
      dict lappend srams [regsub {\.g_\w+\.u_macro/.*$} $name ""] $value
    } elseif {[string match u_out.u_port.* $name]} {
      dict lappend groups "output interface registers" $value
    } else {
      dict lappend groups registers $value
      if {[regexp {^(u_\w+\.u_(hist|coef|xform|bin|loop|dec)\d)\.} $name -> wrapper]} {
        dict lappend wrappers $wrapper $value
      }
    }
    dict lappend groups all $value
  }
  if {![dict exists $groups all]} {
    lappend failures "$clock reaches no register"
    continue
  }
  if {$unclocked} {
    lappend failures "$clock: $unclocked clock pins have no arrival"
  }
  dict set counts $clock [list $gated $held]
  foreach group {registers "output interface registers" "SRAM clock pins" all} {
    if {[dict exists $groups $group]} {
      lassign [summary [dict get $groups $group]] count least mean most
      line [format "%-9s %-28s %6d %7.3f %7.3f %7.3f" $clock $group $count $least $mean $most]
    }
  }

  lassign [summary [dict get $groups all]] count least mean most
  set skew [expr {$most - $least}]
  if {$skew < 1e-4} {
    lappend failures [format "%s has no tree: every clock pin at %.3f ns" $clock $most]
  }
  if {$most > $insertion_limit} {
    lappend failures [format "%s insertion %.3f ns, over %.1f" $clock $most $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns, over %.1f" $clock $skew $skew_limit]
  }
  set results($clock) [list $most $skew]

  if {$clock eq "clk_core"} {
    if {![dict exists $groups "output interface registers"]} {
      lappend failures "no output interface registers (u_out.u_port.*) on clk_core"
    } else {
      set results(output) [lindex [summary [dict get $groups "output interface registers"]] 3]
      if {$results(output) > $output_limit} {
        lappend failures [format "output interface registers at %.3f ns, over %.1f" $results(output) $output_limit]
      }
    }
    set leads {}
    dict for {sram values} $srams {
      if {[dict exists $wrappers $sram]} {
        set sram_mean [lindex [summary $values] 2]
        set flop_mean [lindex [summary [dict get $wrappers $sram]] 2]
        lappend leads [list $sram [expr {$flop_mean - $sram_mean}]]
      }
    }
  }
}

# gates and the registers behind them
set unit_gates 0
set group_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  if {[string match u_gate_* [$inst getName]]} {
    incr unit_gates
  } else {
    incr group_gates
  }
}
line ""
line "clock gates: $unit_gates unit gates, $group_gates group gates"
foreach clock {clk_core clk_fe clk_reg} {
  if {[dict exists $counts $clock]} {
    lassign [dict get $counts $clock] gated held
    line [format "%-9s %5d registers behind group gates, %d more clocked in test mode alone (enable tied low)" $clock $gated $held]
  }
}

line ""
line "SRAM clock lead over the mean of its interface registers"
foreach entry [lsort -index 0 $leads] {
  line [format "  %-22s %6.3f ns" {*}$entry]
}

line ""
line [format "%-9s %9s %9s" clock insertion skew]
foreach clock {clk_core clk_fe clk_reg} {
  if {[info exists results($clock)]} {
    line [format "%-9s %9.3f %9.3f" $clock {*}$results($clock)]
  }
}
if {[info exists results(output)]} {
  line [format "output interface registers %.3f" $results(output)]
}
line [format "limits: insertion %.1f, skew %.1f, output interface registers %.1f" $insertion_limit $skew_limit $output_limit]

line ""
if {[llength $failures]} {
  foreach failure $failures {
    line "FAIL $failure"
  }
  close $report
  error "clocks: [llength $failures] limits missed"
}
line "PASS"
close $report
