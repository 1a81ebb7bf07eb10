# Netlist edits of the release 1.2 ECO

proc v12_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "v12: no cell $name"
  }
  return $inst
}

proc v12_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "v12: [$inst getName] drives no net"
}

proc v12_is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc v12_is_inverter {inst} {
  string match sg13g2_inv* [[$inst getMaster] getName]
}

# Nets of the buffer and inverter tree below a net, each with its polarity
# against the root (1 where an odd number of inverters lie between).
proc v12_tree_nets {net {polarity 0}} {
  set found [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![v12_is_repeater $inst]} continue
    set below [expr {$polarity ^ [v12_is_inverter $inst]}]
    set found [concat $found [v12_tree_nets [v12_output $inst] $below]]
  }
  return $found
}

# Loads of the tree below a net that are not buffers or inverters, as
# {iterm polarity net}.
proc v12_tree_leaves {net} {
  set leaves {}
  foreach entry [v12_tree_nets $net] {
    lassign $entry tree_net polarity
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[v12_is_repeater [$iterm getInst]]} continue
      lappend leaves [list $iterm $polarity $tree_net]
    }
  }
  return $leaves
}

proc v12_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Centre of a cell, in database units.
proc v12_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc v12_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The net of a tree, of the given polarity, with a cell nearest to a point.
proc v12_nearest_net {root polarity point} {
  set best ""
  set best_distance ""
  foreach entry [v12_tree_nets $root] {
    lassign $entry net net_polarity
    if {$net_polarity != $polarity} continue
    foreach iterm [$net getITerms] {
      set distance [v12_distance [v12_centre [$iterm getInst]] $point]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "v12: no net of polarity $polarity below [$root getName]"
  }
  return $best
}

# A new cell at a point, unplaced until legalized.
proc v12_new_cell {master name point} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "v12: cannot create $name"
  }
  $cell setLocation {*}$point
  $cell setPlacementStatus PLACED
  return $cell
}

proc v12_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "v12: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Cuts the net that a gate drives from its inverter tree, and puts a new
# gate between them that also takes the flush. Returns the new cell.
proc v12_gate_root {driver_name master root_pin flush_pin flush name} {
  set block [ord::get_db_block]
  set driver [v12_inst $driver_name]
  set root [v12_output $driver]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![v12_is_inverter [$iterm getInst]]} {
      error "v12: [$root getName] drives [v12_pin_name $iterm], not an inverter"
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0 || [llength [$root getBTerms]] > 0} {
    error "v12: [$root getName] is not a select root"
  }

  set points [list [v12_centre $driver]]
  foreach iterm $loads {
    lappend points [v12_centre [$iterm getInst]]
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]

  set net [odb::dbNet_create $block eco12_$name]
  set cell [v12_new_cell $master eco12_${name}_gate $point]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  v12_connect $cell $root_pin $root
  v12_connect $cell $flush_pin $flush
  v12_connect $cell [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}] $net
  puts "v12: [$root getName] of $driver_name through $master [$cell getName] to [llength $loads] inverters"
  return $cell
}
