# Scan chains stitched by location: six on clk_core, one on clk_fe and one
# on clk_reg. Each chain climbs the west half of its strip and comes back
# down the east half, so both of its ends lie near the scan pins on the
# south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock pin back through gates, buffers and inverters to its port.
# Returns the port and the number of inversions on the way.
proc clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *inv* $master]} {
      incr inversions
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return [list "" $inversions]
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Orders flops in bands of 30 um, west to east and back in turn, climbing
# for up or descending for down.
proc serpentine {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / 30.0))}]
    set along [expr {$band % 2 ? -$x : $x}]
    if {$direction eq "down"} {
      set band [expr {-$band}]
      set along [expr {-$along}]
    }
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc chain_order {flops} {
  set sorted [lsort -real -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] up] [serpentine [lrange $sorted $half end] down]
}

# A chain must neither start nor end on a synchronizer stage, whose input
# is asynchronous. Such a flop trades places with the nearest other one.
proc clear_ends {chain} {
  foreach end {0 end} step {1 -1} {
    set index [expr {$end eq "end" ? [llength $chain] - 1 : 0}]
    if {![string match *stage* [[lindex $chain $index] getName]]} continue
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
      if {![string match *stage* [[lindex $chain $other] getName]]} break
    }
    set held [lindex $chain $index]
    lset chain $index [lindex $chain $other]
    lset chain $other $held
  }
  return $chain
}

# Removes what drove a net that no longer has loads: tie cells and buffers.
proc drop_dead_driver {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} return
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# flops by clock
set domains [dict create clk_core {} clk_fe {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_source [$inst findITerm CLK]] source inversions
  if {![dict exists $domains $source] || $inversions % 2} {
    error "scan: [$inst getName] is clocked by '$source' with $inversions inversions"
  }
  dict lappend domains $source [concat $inst [location $inst]]
}

# chains: strips of equal count from west to east
set chains {}
set core_flops [lsort -real -index 1 [dict get $domains clk_core]]
set strips 6
set count [llength $core_flops]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * $count / $strips}]
  set last [expr {($strip + 1) * $count / $strips - 1}]
  lappend chains [list clk_core [chain_order [lrange $core_flops $first $last]]]
}
lappend chains [list clk_fe [chain_order [dict get $domains clk_fe]]]
lappend chains [list clk_reg [chain_order [dict get $domains clk_reg]]]

# stitching
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  if {[llength $chain] == 0} {
    error "scan: chain $index on $clock has no flops"
  }
  set chain [clear_ends $chain]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[incr ::scan_net_count]"]
      $q connect $net
    }
    puts $listing "$index $clock [$inst getName]"
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  drop_dead_driver $old

  set line [format "chain %d  %-8s %5d flops  first %s  last %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "scan: $line"
  puts $report $line
  incr index
}
close $report
close $listing
