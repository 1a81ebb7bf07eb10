# SRAM read registers at fixed sites by their data pins. Each flop that a
# macro's data output drives is put in one of the rows nearest the pin edge,
# centred on its own pin where the row has room, so the access path is a
# short wire and the longer wire to the logic falls into the next cycle.
# The flops are 16.8 um wide and the pins about 11 um apart, so neighbouring
# bits alternate between the first two rows. The flops are FIRM, so the
# placers leave them. Each keeps room for the widest drive strength of its
# cell, as the repairs may still resize it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]
set depth_rows 4

# Rows beyond a macro's pin edge, nearest first.
proc rows_beside {block macro halo} {
  set box [$macro getBBox]
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
    if {[$macro getOrient] eq "R0"} {
      if {[$rbox yMax] > [$box yMin] - $halo} continue
      lappend rows [list [expr {[$box yMin] - [$rbox yMax]}] $row]
    } else {
      if {[$rbox yMin] < [$box yMax] + $halo} continue
      lappend rows [list [expr {[$rbox yMin] - [$box yMax]}] $row]
    }
  }
  set nearest {}
  foreach entry [lsort -integer -index 0 $rows] {
    lappend nearest [lindex $entry 1]
  }
  return $nearest
}

# Whether [x0, x1) is free in a row, against what this script placed.
# Hook scripts are sourced inside a procedure, so the record is global.
proc row_free {row x0 x1} {
  upvar #0 read_registers_taken taken
  set rbox [$row getBBox]
  if {$x0 < [$rbox xMin] || $x1 > [$rbox xMax]} {
    return 0
  }
  if {![info exists taken($row)]} {
    return 1
  }
  foreach span $taken($row) {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

# width of the widest cell of the same function and name stem
proc widest_variant {master} {
  set stem [regsub {_[0-9]+$} [$master getName] ""]
  set width [$master getWidth]
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${stem}_\[0-9\]+\$" [$other getName]]} {
        set width [expr {max($width, [$other getWidth])}]
      }
    }
  }
  return $width
}

set placed 0
set worst_offset 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue

  # read registers, found by query: the flop on each data output
  set bits {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set flops {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend flops [$load getInst]
      }
    }
    if {[llength $flops] != 1} {
      error "read registers: [$macro getName]/[[$iterm getMTerm] getName] drives [llength $flops] flops, not one"
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    lappend bits [list $pin_x [lindex $flops 0] [[$iterm getMTerm] getName]]
  }
  if {[llength $bits] == 0} {
    error "read registers: no read register found for [$macro getName]"
  }

  set rows [lrange [rows_beside $block $macro $halo] 0 [expr {$depth_rows - 1}]]
  if {[llength $rows] < 2} {
    error "read registers: fewer than two rows beside [$macro getName]"
  }

  # in pin order, each in the nearest row with room over its pin, moved
  # along the row by whole sites if none has
  foreach bit [lsort -integer -index 0 $bits] {
    lassign $bit pin_x flop pin
    set width [widest_variant [$flop getMaster]]
    set done 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16} {
      foreach row $rows {
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set x [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site) * $site + $step * $site}]
        if {[row_free $row $x [expr {$x + $width}]]} {
          $flop setOrient [$row getOrient]
          $flop setLocation $x [[$row getBBox] yMin]
          $flop setPlacementStatus FIRM
          lappend ::read_registers_taken($row) [list $x [expr {$x + $width}]]
          set worst_offset [expr {max($worst_offset, abs($x + $width / 2 - $pin_x))}]
          set done 1
          break
        }
      }
      if {$done} break
    }
    if {!$done} {
      error "read registers: no site for [$flop getName] beside [$macro getName]/$pin"
    }
    incr placed
  }
  puts [format "read registers: %s, %d flops in %d rows" [$macro getName] [llength $bits] [llength $rows]]
}
puts [format "read registers: %d flops placed, at most %.1f um from their pins along the edge" \
  $placed [expr {double($worst_offset) / $dbu}]]
