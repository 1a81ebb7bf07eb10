# SRAM placement: filter banks along the north edge west of the tower, the
# other memories in a tower on the east edge. Every macro is R0 (pins facing
# south) or MX (pins facing north), so its Metal4 supply pins run north-south.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set ::core_y0 $core_y0
set ::core_y1 $core_y1

set channel_min 80.0

proc find_memory {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances match $name"
  }
  return [lindex $found 0]
}

proc memory_size {name} {
  set master [[find_memory $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# site (0.48 um) and row (3.78 um) grid, counted from the core's corner
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  expr {$origin + $steps * $step}
}

proc grid_x {x direction} {
  set block [ord::get_db_block]
  set origin [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
  snap $x $origin 0.48 $direction
}

proc grid_y {y direction} {
  set block [ord::get_db_block]
  set origin [expr {double([[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron]}]
  snap $y $origin 3.78 $direction
}

# Places a macro with a 10 um keep-out for standard cells all round.
proc place_memory {name x y orientation} {
  set halo 10.0
  set inst [find_memory $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keep [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $keep $keep $keep $keep
  puts [format "macros: %-8s %-2s at %9.2f %9.2f" $name $orientation $x $y]
}

# Places a pair back to back below the line y: the upper one MX with its
# pins facing north, the lower one R0 facing south. Returns the pair's foot.
proc place_pair {upper lower y east} {
  lassign [memory_size $upper] upper_width upper_height
  lassign [memory_size $lower] lower_width lower_height
  set lower_y [grid_y [expr {$y - $upper_height - $lower_height - $::macro_gap}] down]
  set upper_y [grid_y [expr {$lower_y + $lower_height + $::macro_gap}] up]
  place_memory $upper [grid_x [expr {$east - $upper_width}] down] $upper_y MX
  place_memory $lower [grid_x [expr {$east - $lower_width}] down] $lower_y R0
  return $lower_y
}

# SRAMs side by side or back to back stay 3.2 um apart, the widest of the
# kit's well rules between them (NBL.c). Abutted, their wells broke NW.b1,
# NBL.c and NBL.d.
set ::macro_gap 3.2

# filter banks, north row facing south
lassign [memory_size u_hist0] hist_width hist_height
lassign [memory_size u_coef0] coef_width coef_height
set x $core_x0
place_memory u_hist0 $x [grid_y [expr {$core_y1 - $hist_height}] down] R0
set x [grid_x [expr {$x + $hist_width + $::macro_gap}] up]
place_memory u_coef0 $x [grid_y [expr {$core_y1 - $coef_height}] down] R0
set x [grid_x [expr {$x + $coef_width + $::macro_gap}] up]
place_memory u_coef1 $x [grid_y [expr {$core_y1 - $coef_height}] down] R0
set north_row_east [expr {$x + $coef_width}]

# The filter channel between the rows holds the lanes, which read u_hist0
# from above and u_hist1 from below. The second row leaves a route channel
# on the west for the read data of u_hist2, whose pins face south.
set filter_channel 150.0
set route_channel 100.0
if {[info exists ::env(ROUTE_CHANNEL)] && $::env(ROUTE_CHANNEL) ne ""} {
  set route_channel $::env(ROUTE_CHANNEL)
}
set second_top [expr {$core_y1 - $hist_height - $filter_channel}]
set second_east [grid_x [expr {$core_x0 + $route_channel + $hist_width}] up]
place_pair u_hist1 u_hist2 $second_top $second_east
set coef_y [grid_y [expr {$second_top - $coef_height}] down]
place_memory u_coef2 [grid_x [expr {$second_east + $::macro_gap}] up] $coef_y MX

# tower, north to south: u_dec0 alone, then pairs back to back. In each
# pair the upper macro faces north and the lower one south. u_loop0 is the
# lower one, so that its pins face the discriminator to the south-west.
set tower {
  {u_dec0}
  {u_dec1 u_dec2}
  {u_loop1 u_loop0}
  {u_bin0 u_bin1}
  {u_xform0 u_xform1}
}
proc tower_stack {groups} {
  set stack 0.0
  foreach group $groups {
    set stack [expr {$stack + ([llength $group] - 1) * ($::macro_gap + 3.78)}]
    foreach name $group {
      lassign [memory_size $name] width height
      set stack [expr {$stack + $height}]
    }
  }
  return $stack
}
set tower_width 0.0
foreach group $tower {
  foreach name $group {
    lassign [memory_size $name] width height
    set tower_width [expr {max($tower_width, $width)}]
  }
}

# Each channel carries the wires of two macros' pins (430 to 460 nets) out
# of its west mouth on Metal3 and Metal5, about 4.5 tracks a micron, so
# channels of 125 um leave some room for the interface registers' own wiring.
# At 125 um the mouth of the loop pair's channel still ran a track over,
# so the channels take all the height but the 130 um that stay below the
# tower for its lowest macro, whose pins face south.
# In a core too low for channels of 120 um (release 1.x routed its 125 um
# channels once the tower stood on the router's tiles), the tower's lowest
# pair leaves it and stands as a south pair west of the tower's foot, a
# channel's width from it, with 130 um below it as below the tower.
set channel_need 120.0
set ::below_tower 130.0
# Channels of 130 um still overflowed by one to two tracks a tile along the
# mouths of the compact tower, where the logic west of them is denser than
# in release 1.x, so a channel takes up to 160 um where the core has room.
set ::channel_most 160.0
proc tower_channel {groups} {
  set height [expr {$::core_y1 - $::core_y0 - [tower_stack $groups] - $::below_tower}]
  expr {min($::channel_most, $height / ([llength $groups] - 1))}
}
set south_pair {}
set channel [tower_channel $tower]
if {$channel < $channel_need} {
  set south_pair [lindex $tower end]
  set tower [lrange $tower 0 end-1]
  set channel [tower_channel $tower]
  puts [format "macros: %s leave the tower for the south, as the core is %.1f um tall" \
    [join $south_pair /] [expr {$core_y1 - $core_y0}]]
}
set stack [tower_stack $tower]
if {$channel < $channel_min} {
  error [format "macros: tower channels of %.1f um, under %.0f um; the core is too low" $channel $channel_min]
}
# A corridor of at least 22 um east of the tower carries the wires that pass
# from one channel to the next around a pair (at 15 um the corridor beside
# the transform pair ran one track over on Metal4). The tower's west edge is
# put on the global router's 7.2 um tiles, so that no tile along it is mostly
# macro with three tracks a layer, where the wires that turn at the channel
# mouths overflowed.
set tower_west [expr {floor(($core_x1 - 22.0 - $tower_width) / 7.2) * 7.2}]
set tower_east [expr {$tower_west + $tower_width}]
set gap [expr {$tower_west - $north_row_east}]
if {$gap < $channel_min} {
  error [format "macros: %.1f um between the north row and the tower, under %.0f um; the core is too narrow" $gap $channel_min]
}

set y $core_y1
foreach group $tower {
  if {[llength $group] == 1} {
    set name [lindex $group 0]
    lassign [memory_size $name] width height
    set y [grid_y [expr {$y - $height}] down]
    place_memory $name [grid_x [expr {$tower_east - $width}] down] $y R0
  } else {
    set y [place_pair {*}$group $y $tower_east]
  }
  set y [expr {$y - $channel}]
}
puts [format "macros: tower channels %.1f um, %.1f um below the tower, %.1f um between north row and tower" \
  $channel [expr {$y + $channel - $core_y0}] $gap]

# the south pair, its east edge a channel's width west of the tower
if {[llength $south_pair] == 2} {
  lassign [memory_size [lindex $south_pair 0]] upper_width upper_height
  lassign [memory_size [lindex $south_pair 1]] lower_width lower_height
  set south_east [grid_x [expr {$tower_west - $channel}] down]
  set south_top [expr {$core_y0 + $::below_tower + $upper_height + $lower_height + $::macro_gap + 3.78}]
  set foot [place_pair {*}$south_pair $south_top $south_east]
  puts [format "macros: south pair %.1f um above the core's foot, %.1f um west of the tower" \
    [expr {$foot - $core_y0}] [expr {$tower_west - $south_east}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
