# After macro placement: channels opened, then pins.

# The macro placer leaves soft blockages over the macros' halos and the
# tower channels, which would keep the interface flops out of the channels.
# The rows cut around each macro already keep the cells 10 um away.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "macros: $removed placement blockages of the macro placer removed"

# The slots of about 3.7 um between neighbouring SRAMs (the pairs of the
# tower, u_hist1 beside u_coef2) have few tracks between the macros' own
# obstructions, and the global router ran nets through the one beside u_coef2
# a track over its capacity (run 012). Signal layers are blocked there.
set slot_limit [expr {10.0 * [$block getDbUnitsPerMicron]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set slots 0
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} continue
    # b east of a, overlapping in y
    set gap [expr {[$b xMin] - [$a xMax]}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$gap > 0 && $gap < $slot_limit && $y1 > $y0} {
      foreach layer {Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$a xMax] $y0 [$b xMin] $y1
      }
      incr slots
    }
    # b north of a, overlapping in x
    set gap [expr {[$b yMin] - [$a yMax]}]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    if {$gap > 0 && $gap < $slot_limit && $x1 > $x0} {
      foreach layer {Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 [$a yMax] $x1 [$b yMin]
      }
      incr slots
    }
  }
}
puts "macros: signal layers blocked in $slots slots between SRAMs"

# Where the settings ask for it, the channels that carry the macros' pin
# wires take standard cells only up to a given density in global placement:
# the tower channels, and the strips between a macro and a core edge less
# than 150 um away. In the compact outline the placer filled them to about
# 50%, against 30 to 37% in release 1.x (and under 1% in the west route
# channel), and the global routes along them ran up to 512 tracks over.
if {[info exists ::env(MACRO_CHANNEL_DENSITY)] && $::env(MACRO_CHANNEL_DENSITY) ne ""} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {30 * $dbu}]
  set strip [expr {150 * $dbu}]
  set tower {}
  set channels {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$core xMax] - [$box xMax] < $reach} {
      lappend tower [list [$box yMin] [$box yMax] [$box xMin]]
      continue
    }
    set west [expr {[$box xMin] - [$core xMin]}]
    if {$west > 0 && $west <= $strip} {
      lappend channels [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
    }
    set south [expr {[$box yMin] - [$core yMin]}]
    if {$south > 0 && $south <= $strip} {
      lappend channels [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
    }
  }
  set tower [lsort -integer -index 0 $tower]
  set west [tcl::mathfunc::min {*}[lmap macro $tower {lindex $macro 2}]]
  set below [$core yMin]
  foreach macro $tower {
    lassign $macro y0 y1
    if {$y0 - $below > $reach} {
      lappend channels [list $west $below [$core xMax] $y0]
    }
    set below [expr {max($below, $y1)}]
  }
  # The gap between two macros stacked one above the other, up to the strip's width, carries
  # the pin wires of both (u_hist1's face north into it, u_hist0's south) and their interface
  # registers. It is held too, across both macros' widths and on to the core's west edge where
  # they end within a strip's width of it. Unheld, the placer filled the gap between u_hist0 and
  # u_hist1 and the core edge west of it with the output FIFO (1,132 cells), and the global
  # route after the repairs ran up to 207% there.
  if {[info exists ::env(MACRO_GAP_CHANNELS)] && $::env(MACRO_GAP_CHANNELS)} {
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend boxes [$inst getBBox]
      }
    }
    set gaps 0
    foreach a $boxes {
      foreach b $boxes {
        set gap [expr {[$b yMin] - [$a yMax]}]
        set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        if {$gap < $slot_limit || $gap > $strip || $overlap <= 0} continue
        set x0 [expr {min([$a xMin], [$b xMin])}]
        set x1 [expr {max([$a xMax], [$b xMax])}]
        if {$x0 - [$core xMin] <= $strip} {
          set x0 [$core xMin]
        }
        lappend channels [list $x0 [$a yMax] $x1 [$b yMin]]
        incr gaps
      }
    }
    puts "macros: $gaps gaps between stacked macros held as channels"
  }
  foreach channel $channels {
    set blockage [odb::dbBlockage_create $block {*}$channel]
    $blockage setMaxDensity $::env(MACRO_CHANNEL_DENSITY)
  }
  puts "macros: [llength $channels] channels held to $::env(MACRO_CHANNEL_DENSITY)% in placement"
}

source [file join [file dirname [info script]] pins.tcl]
