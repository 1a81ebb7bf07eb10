# Queries and bookkeeping of the revision B ECO

# Buffers, inverters, delay cells and clock gates below a net.
proc clock_cells_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {X Y GCLK} {
      set output [$inst findITerm $pin]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found $inst
        set found [concat $found [clock_cells_below [$output getNet]]]
        break
      }
    }
  }
  return $found
}

proc clock_roots {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk_core clk_fe clk_reg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "revb: no clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  return $nets
}

proc clock_tree_cells {} {
  set names {}
  foreach net [clock_roots] {
    foreach inst [clock_cells_below $net] {
      lappend names [$inst getName]
    }
  }
  return [lsort -unique $names]
}

# The port nets and every net driven by a clock cell.
proc clock_tree_nets {} {
  set names {}
  foreach net [clock_roots] {
    lappend names [$net getName]
    foreach inst [clock_cells_below $net] {
      foreach pin {X Y GCLK} {
        set output [$inst findITerm $pin]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend names [[$output getNet] getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# Output interface ports in edge order: out_valid, out_ready, then out_data
# from bit 0 up.
proc output_ports {} {
  set block [ord::get_db_block]
  set data {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^out_data\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend data [list $bit [$bterm getName]]
    }
  }
  set ports {out_valid out_ready}
  foreach entry [lsort -integer -index 0 $data] {
    lappend ports [lindex $entry 1]
  }
  foreach name $ports {
    if {[$block findBTerm $name] eq "NULL"} {
      error "revb: no port $name"
    }
  }
  return $ports
}

# Mouth of the top channel of the SRAM tower on the east edge: the gap
# between the two highest macros of the east half, in microns.
proc east_channel {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set tower {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] / $dbu < $die_x1 / 2} continue
    lappend tower [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  if {[llength $tower] < 2} {
    error "revb: fewer than two macros in the east half"
  }
  set tower [lsort -real -decreasing -index 1 $tower]
  list [lindex $tower 1 1] [lindex $tower 0 0]
}

# Places the output interface pins on Metal3 at the east mouth of the top
# tower channel, north to south, on a pitch of whole tracks. Returns the
# port nets.
proc move_output_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set track [expr {double([[[ord::get_db_tech] findLayer Metal3] getPitchY]) / $dbu}]
  lassign [east_channel] bottom top
  set ports [output_ports]
  set count [llength $ports]
  set pitch [expr {$track * floor(min(4.0, ($top - $bottom - 10.0) / ($count - 1)) / $track)}]
  if {$pitch < 2 * $track} {
    error "revb: top tower channel of [format %.1f [expr {$top - $bottom}]] um is too narrow for $count pins"
  }
  set y [expr {($top + $bottom) / 2 + $pitch * ($count - 1) / 2}]
  if {$y - $pitch * ($count - 1) < $die_y1 / 2} {
    error "revb: the output pins would reach below the middle of the east edge"
  }
  puts [format "revb: %d pins on the east edge from y %.2f down, pitch %.2f um" $count $y $pitch]
  set nets {}
  foreach port $ports {
    place_pin -pin_name $port -layer Metal3 -location [list $die_x1 $y] -force_to_die_boundary
    lappend nets [[$block findBTerm $port] getNet]
    set y [expr {$y - $pitch}]
  }
  return $nets
}

# Revision A's buffer on a port net, or NULL where the port meets logic.
proc port_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return "NULL"
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return "NULL"
  }
  return $inst
}

# Puts a buffer between a port and its net, inside the core beside the pin.
# The input drives the long wire west, so it gets the larger cell.
proc buffer_at_pin {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [lindex [$net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([[$block getCoreArea] xMax]) / $dbu - 10.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set cell [expr {[$bterm getIoType] eq "INPUT" ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
  set port [regsub -all {\W+} [$bterm getName] _]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name revb_${port}_buf -net_name revb_${port}
  set inst [$block findInst revb_${port}_buf]
  if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
      if {[string match revb_${port}_buf* [$candidate getName]]} {
        set inst $candidate
      }
    }
  }
  if {$inst eq "NULL"} {
    error "revb: no buffer was put on [$bterm getName]"
  }
  return $inst
}

# Every cell's master, place, orientation and status, by name.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

# Every signal net's pins, by name.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc unchanged {states inst} {
  set name [$inst getName]
  if {![dict exists $states $name]} {
    return 0
  }
  lassign [dict get $states $name] master location orient
  expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]}
}

# Locks the cells that are as they were, and those resized in place to a
# cell no wider; returns them with their status.
proc hold_unchanged {states} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![unchanged $states $inst] && ![resized_in_place $states $inst]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend held [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  return $held
}

proc resized_in_place {states inst} {
  set name [$inst getName]
  if {![dict exists $states $name]} {
    return 0
  }
  lassign [dict get $states $name] master location orient
  set old [[ord::get_db] findMaster $master]
  expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]
        && [[$inst getMaster] getWidth] <= [$old getWidth]}
}

proc release_held {held} {
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# Nets of new, resized or moved cells, and nets whose pins changed.
proc touched_nets {states pins} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[unchanged $states $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name now} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
      dict set touched $name [$block findNet $name]
    }
  }
  return $touched
}

proc report_slack {} {
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

# Marks every cell and net but the given ones dont_touch; returns what it
# marked, for release_kept.
proc keep_all_but {cells nets} {
  set free [dict create]
  foreach object [concat $cells $nets] {
    dict set free $object 1
  }
  set kept {}
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[dict exists $free $object] || [$object isDoNotTouch]} continue
    $object setDoNotTouch 1
    lappend kept $object
  }
  return $kept
}

proc release_kept {kept} {
  foreach object $kept {
    $object setDoNotTouch 0
  }
}

proc report_interface_slack {} {
  report_checks -to [get_ports {out_valid out_data[*]}] -format end -group_path_count 2
  report_checks -to [get_ports {out_valid out_data[*]}] -path_delay min -format end -group_path_count 2
  report_checks -from [get_ports out_ready] -format end -group_path_count 2
  report_checks -from [get_ports out_ready] -path_delay min -format end -group_path_count 2
}

# Stops the ECO if a clock cell changed master, place or orientation.
proc check_clock_cells {states names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![unchanged $states $inst]} {
      error "revb: clock cell $name changed"
    }
  }
}
