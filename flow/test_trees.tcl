# Buffer trees of the test and reset nets
#
# scan_en, test_mode and the reset that the test bypass selects reach
# thousands of pins across the die. The repairs buffer them as long chains,
# up to 25 buffers from the port to a clock gate's test input, which made
# scan_en late by 1.0 ns and the reset bypass by 1.0 ns (run 053). We take
# out every buffer and inverter behind each root and build the tree again by
# halving the pins' spread at each level, across the longer side while it is
# wide and then both ways, so that each stage drives short wires. Pins that were reached through an odd
# number of inverters get a tree of their own behind one inverter.

proc test_tree_is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

proc test_tree_is_inverter {inst} {
  return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

# sink pins behind the root net, with their polarity, and the buffers between
proc test_tree_collect {net parity} {
  upvar 1 sinks sinks
  upvar 1 repeaters repeaters
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set repeater [expr {[test_tree_is_buffer $inst] ? 0 : ([test_tree_is_inverter $inst] ? 1 : -1)}]
    if {$repeater < 0 || [$inst isDoNotTouch]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend sinks($parity) [list $iterm $x $y]
      continue
    }
    lappend repeaters $inst
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        test_tree_collect [$out getNet] [expr {$parity ^ $repeater}]
      }
    }
  }
}

proc test_tree_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# one level: a buffer that drives the pins or the four quarters below
proc test_tree_build {block name sinks} {
  set count [llength $sinks]
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]

  set min_x [lindex [lsort -integer -index 1 $sinks] 0 1]
  set max_x [lindex [lsort -integer -index 1 $sinks] end 1]
  set min_y [lindex [lsort -integer -index 2 $sinks] 0 2]
  set max_y [lindex [lsort -integer -index 2 $sinks] end 2]
  set span [expr {($max_x - $min_x + $max_y - $min_y) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set leaf [expr {$count == 1 || ($count <= 8 && $span <= $::test_tree_leaf_span)}]
  if {$leaf} {
    set loads [lmap sink $sinks {lindex $sink 0}]
    set master [expr {$span > 120 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  } elseif {$span > $::test_tree_split_span} {
    # Over a wide spread one buffer drives two halves, split across the
    # longer side, so that each wire stays short enough for one stage.
    set index [expr {$max_x - $min_x >= $max_y - $min_y ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {$count / 2}]
    set quarters [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  } else {
    set by_x [lsort -integer -index 1 $sinks]
    set half [expr {$count / 2}]
    set quarters {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
      set by_y [lsort -integer -index 2 $part]
      set middle [expr {[llength $by_y] / 2}]
      foreach quarter [list [lrange $by_y 0 [expr {$middle - 1}]] [lrange $by_y $middle end]] {
        if {[llength $quarter] > 0} {
          lappend quarters $quarter
        }
      }
    }
  }
  if {!$leaf} {
    set loads {}
    foreach quarter $quarters {
      lappend loads [test_tree_build $block $name $quarter]
    }
    set master [expr {$count > 64 || $span > $::test_tree_strong_span ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  }

  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_[incr ::test_tree_count]"]
  test_tree_place $inst $x $y
  set net [odb::dbNet_create $block "${name}_net_$::test_tree_count"]
  [$inst findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }

  # The repairs would buffer the long upper nets again as chains of small
  # cells; they keep the leaf nets, where hold may need delay.
  if {!$leaf} {
    lappend ::test_tree_kept $net $inst
  } else {
    lappend ::test_tree_sized $inst
  }
  return [$inst findITerm A]
}

# a buffer beside the root's driver, which may be a port or a small gate
proc test_tree_driver {block root name} {
  set x 0
  set y 0
  foreach bterm [$root getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "${name}_root"]
  test_tree_place $inst $x $y
  set net [odb::dbNet_create $block "${name}_root_net"]
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $root
  lappend ::test_tree_kept $net $inst
  return $net
}

proc test_tree_rebuild {root name} {
  set block [ord::get_db_block]
  array set sinks {0 {} 1 {}}
  set repeaters {}
  test_tree_collect $root 0

  # the old buffers and their nets go
  set old_nets {}
  foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        lappend old_nets $net
      }
    }
  }
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }

  set driven [test_tree_driver $block $root $name]

  # Clock gates of the trunk are clocked before any register, so their test
  # inputs get a buffer of their own beside them, straight from the root.
  foreach parity {0 1} {
    set pins {}
    foreach sink $sinks($parity) {
      set iterm [lindex $sink 0]
      $iterm disconnect
      if {$parity == 0 && [lsearch -exact $::test_tree_direct [[$iterm getInst] getName]] >= 0} {
        set direct [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${name}_direct_[incr ::test_tree_count]"]
        test_tree_place $direct [lindex $sink 1] [lindex $sink 2]
        set net [odb::dbNet_create $block "${name}_direct_net_$::test_tree_count"]
        [$direct findITerm X] connect $net
        [$direct findITerm A] connect $driven
        $iterm connect $net
        continue
      }
      lappend pins $sink
    }
    if {[llength $pins] == 0} {
      continue
    }
    set top [test_tree_build $block "${name}_$parity" $pins]
    if {$parity} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] "${name}_invert"]
      lappend ::test_tree_kept $inverter
      set box [[$top getInst] getBBox]
      test_tree_place $inverter [$box xMin] [$box yMin]
      set net [odb::dbNet_create $block "${name}_invert_net"]
      [$inverter findITerm Y] connect $net
      $top connect $net
      set top [$inverter findITerm A]
    }
    $top connect $driven
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "test tree [$root getName]: [llength $sinks(0)] pins, [llength $sinks(1)] inverted, [llength $repeaters] buffers replaced"
  lappend ::test_tree_roots [list $name $driven [lmap sink $sinks(0) {lindex $sink 0}]]
}

# Pins of a balanced reset or test_mode tree that still miss setup by less
# than the margin, such as the reset's way into the trunk's clock gate
# enables, get a buffer of their own beside them, straight from the root.
proc test_tree_shortcuts {margin most} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  foreach tree $::test_tree_roots {
    lassign $tree name driven iterms
    # scan_en's root would carry the long wires to its whole spread
    if {[llength $iterms] > 4000} {
      continue
    }
    set late {}
    foreach iterm $iterms {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $margin} {
        lappend late [list $slack $iterm]
      }
    }
    set late [lrange [lsort -real -index 0 $late] 0 [expr {$most - 1}]]
    foreach entry $late {
      set iterm [lindex $entry 1]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set direct [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${name}_direct_[incr ::test_tree_count]"]
      test_tree_place $direct $x $y
      set net [odb::dbNet_create $block "${name}_direct_net_$::test_tree_count"]
      [$direct findITerm X] connect $net
      [$direct findITerm A] connect $driven
      $iterm disconnect
      $iterm connect $net
    }
    if {[llength $late] > 0} {
      puts "test tree $name: [llength $late] pins under $margin ns straight from the root, worst [lindex $late 0 0]"
    }
  }
}

# roots: the test ports, rst_core_n, and the output of each cell that
# test_mode selects with (the reset bypasses)
set ::test_tree_count 0
set ::test_tree_kept {}
set ::test_tree_sized {}

# Spans in um: a buffer drives up to eight pins within the first, and splits
# its pins in two across the longer side above the second, in four below it.
# Run 056's tree split in two down to 400 um and ended leaves at 120 um, so
# the sparse write gates of u_hist2 sat 16 stages behind scan_en.
set ::test_tree_leaf_span 120
set ::test_tree_split_span 400
set ::test_tree_strong_span 1e9
if {[info exists ::env(TEST_TREE_SPANS)] && [llength $::env(TEST_TREE_SPANS)] == 3} {
  lassign $::env(TEST_TREE_SPANS) ::test_tree_leaf_span ::test_tree_split_span ::test_tree_strong_span
}
set ::test_tree_roots {}
if {![info exists ::test_tree_direct]} {
  set ::test_tree_direct {}
}
set block [ord::get_db_block]
set roots {}
foreach port {scan_en test_mode rst_core_n} {
  lappend roots [[$block findBTerm $port] getNet]
}
array set sinks {0 {} 1 {}}
set repeaters {}
test_tree_collect [[$block findBTerm test_mode] getNet] 0
foreach parity {0 1} {
  foreach sink $sinks($parity) {
    set inst [[lindex $sink 0] getInst]
    if {[regexp {^sg13g2_mux2} [[$inst getMaster] getName]]} {
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL" && [lsearch -exact $roots [$out getNet]] < 0} {
        lappend roots [$out getNet]
      }
    }
  }
}
set index 0
foreach root $roots {
  test_tree_rebuild $root "test_tree[incr index]"
}
detailed_placement
test_tree_shortcuts 0.3 4
foreach object $::test_tree_kept {
  $object setDoNotTouch 1
}

# The leaf buffers keep their size, as the repairs took some down to drive 1
# (0.36 ns on scan_en's latest pin in run 056); their nets stay free, so that
# hold repair can still add delay behind them.
foreach inst $::test_tree_sized {
  $inst setDoNotTouch 1
}
global_connect
