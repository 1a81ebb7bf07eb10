# Placement regions. The two six-cycle loops, the discriminator loop
# (u_disc.u_loop) and the pilot loop (u_stereo.u_pilot), each get a compact
# region that holds the loop's registers and the logic that serves them
# alone, centred where the first global placement put them and sized for a
# density of 55%. The SRAMs' read data flops stand at fixed sites by their
# pins (flow/read_registers.tcl). The request flops stay free, since a full
# cycle covers their wire to the macro.

# Instances whose every output load lies inside the set, found backwards from
# the registers' inputs, so logic shared with the rest of the design stays out.
proc private_logic {members} {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set name [$source getName]
          if {[dict exists $inside $name]} continue
          set master [$source getMaster]
          if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]} continue
          set private 1
          foreach output [$source getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} {
              set private 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
                set private 0
              }
            }
          }
          if {$private} {
            dict set inside $name 1
            lappend members $source
            set changed 1
          }
        }
      }
    }
  }
  return $members
}

# The west mouths of the tower's channels, where each channel's pin wires
# turn into the logic: a band 200 um deep in front of each gap between
# macros on the east edge, and of the gap below the tower. A loop region
# there, at 55% density, put the global routes of the compact outline up to
# 512 tracks over.
proc channel_mouths {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set depth [expr {200 * [$block getDbUnitsPerMicron]}]
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set tower {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$core xMax] - [$box xMax] < $reach} {
      lappend tower [list [$box yMin] [$box yMax] [$box xMin]]
    }
  }
  if {![llength $tower]} {
    return {}
  }
  set tower [lsort -integer -index 0 $tower]
  set west [tcl::mathfunc::min {*}[lmap macro $tower {lindex $macro 2}]]
  set mouths {}
  set below [$core yMin]
  foreach macro $tower {
    lassign $macro y0 y1
    if {$y0 - $below > $reach} {
      lappend mouths [list [expr {$west - $depth}] $below $west $y0]
    }
    set below [expr {max($below, $y1)}]
  }
  return $mouths
}

# Whether a box lies inside the core, clear of every macro by the clearance,
# of the channel mouths and of every region made before.
proc region_box_free {x0 y0 width height clearance {mouths 1}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    if {$x0 < [$box xMax] + $clearance && $x1 > [$box xMin] - $clearance &&
        $y0 < [$box yMax] + $clearance && $y1 > [$box yMin] - $clearance} {
      return 0
    }
  }
  set bands {}
  if {$mouths} {
    set bands $::channel_mouths
  }
  foreach mouth $bands {
    lassign $mouth mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      return 0
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        return 0
      }
    }
  }
  return 1
}

proc loop_region {name pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set density 0.55
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "regions: no instance matches $pattern"
  }
  set members [private_logic $registers]

  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set side [expr {sqrt($area / $density)}]
  set center_x [expr {$sum_x / [llength $members]}]
  set center_y [expr {$sum_y / [llength $members]}]

  # Keep the box inside the core and on whole rows.
  set core [$block getCoreArea]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set height [expr {int(ceil($side / $row_height)) * $row_height}]
  set width [expr {int(ceil($side))}]
  set x0 [expr {max([$core xMin], min([$core xMax] - $width, int($center_x - $width / 2)))}]
  set y0 [expr {[$core yMin] + int(($center_y - $height / 2 - [$core yMin]) / $row_height) * $row_height}]
  set y0 [expr {max([$core yMin], min([$core yMax] - $height, $y0))}]

  # The box keeps 50 um from every macro, clear of the macro's keep-out and
  # of the read data flops beside it. It moves away from the macro on the
  # side where the overlap is smallest.
  set clearance [expr {50 * $dbu}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set left [expr {$x0 + $width - ([$box xMin] - $clearance)}]
    set right [expr {[$box xMax] + $clearance - $x0}]
    set down [expr {$y0 + $height - ([$box yMin] - $clearance)}]
    set up [expr {[$box yMax] + $clearance - $y0}]
    if {min($left, $right, $down, $up) <= 0} continue
    set shift [lindex [lsort -integer -index 1 [list [list left $left] [list right $right] [list down $down] [list up $up]]] 0]
    switch [lindex $shift 0] {
      left { set x0 [expr {$x0 - $left}] }
      right { set x0 [expr {$x0 + $right}] }
      down { set y0 [expr {$y0 - int(ceil(double($down) / $row_height)) * $row_height}] }
      up { set y0 [expr {$y0 + int(ceil(double($up) / $row_height)) * $row_height}] }
    }
  }

  # Where those moves leave the box outside the core, on a macro or on a
  # region made before, as in a core too small for them to clear every
  # macro, it goes to the nearest
  # place, on a 7.56 um grid round its centre, that is inside the core, clear
  # of the macros, the channel mouths and the regions made before.
  if {![region_box_free $x0 $y0 $width $height 0 0]} {
    set step [expr {2 * $row_height}]
    set best {}
    for {set ring 1} {$ring <= 200 && $best eq ""} {incr ring} {
      set candidates {}
      for {set i -$ring} {$i <= $ring} {incr i} {
        foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
          set cx [expr {int($center_x - $width / 2) + $dx * $step}]
          set cy [expr {[$core yMin] + int(($center_y - $height / 2 - [$core yMin]) / $row_height) * $row_height + $dy * $step}]
          if {[region_box_free $cx $cy $width $height $clearance]} {
            lappend candidates [list [expr {hypot($dx, $dy)}] $cx $cy]
          }
        }
      }
      if {[llength $candidates]} {
        set best [lindex [lsort -real -index 0 $candidates] 0]
      }
    }
    if {$best eq ""} {
      error "regions: no place in the core for $name"
    }
    lassign $best distance x0 y0
    puts [format "regions: %s moved %.0f um from its placed centre to a free place" $name [expr {$distance * $step / $dbu}]]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "regions: %s %d registers, %d cells in all, %.0f um2, box %.1f %.1f to %.1f %.1f um" \
    $name [llength $registers] [llength $members] [expr {$area / $dbu / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x0 + $width) / $dbu}] [expr {double($y0 + $height) / $dbu}]]
}

set ::channel_mouths [channel_mouths]
loop_region discriminator_loop {u_disc.u_loop.*}
loop_region pilot_loop {u_stereo.u_pilot.*}
