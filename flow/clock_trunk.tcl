# Core clock trunk to a tap at the centroid of the sinks, and the tree roots there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::span 450.0

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [microns $x] [microns $y]
}

proc is_clock_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

proc is_macro {iterm} {
  [[$iterm getInst] getMaster] isBlock
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# New buffer NAME_buf at x y (um) on in_net, driving a new clock net NAME.
proc clock_buffer {master name in_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block $name]
  $out_net setSigType CLOCK
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $out_net
  lappend ::clock_structure $name
  return $out_net
}

# Buffers from x0 y0 to x1 y1, one for each span of wire, the last at the
# far end. Returns the net of the last one.
proc clock_chain {name in_net x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $::span)))}]
  set net $in_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    set net [clock_buffer sg13g2_buf_16 ${name}_$stage $net $x $y]
  }
  return $net
}

set ::clock_structure {}
set unit_gates {u_gate_chan u_gate_demod}

# Clock pins of registers and SRAMs below a net, through the clock gates.
proc leaf_sinks {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set found [concat $found [leaf_sinks [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Clock gates below a net, nearest first.
proc gates_below {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend found $inst
      set found [concat $found [gates_below [[$inst findITerm GCLK] getNet]]]
    }
  }
  return $found
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# unit gates on clk_core
set port [$block findBTerm clk_core]
set core_net [$port getNet]
set gates {}
foreach iterm [loads $core_net] {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst] && [lindex [split [$inst getName] .] 0] in $unit_gates} {
    lappend gates $inst
  }
}
if {[llength $gates] != [llength $unit_gates]} {
  error "clock: [llength $gates] of the unit gates $unit_gates found on clk_core"
}

# Group gates are copied until each drives at most four registers, and every
# copy stands at the centroid of its own registers, so that the gates take
# the place of the tree's leaf buffers. One gate at the centroid of a wide
# group needed a tree of its own behind it, and with 262 such gates the
# registers behind them came 0.7 ns after the rest (insertion 3.31 ns, skew
# 1.42 ns). Copies are split by halving the registers across the wider side,
# until a copy's registers lie within 40 um of each other in x and in y.
# Four registers and that much wire keep the gate's output slew near 120 ps
# at the typical corner; eight within 120 um gave up to 260 ps, over the
# 150 ps that sign-off allows at a register's clock pin.
set leaf_size 4
set ::leaf_span 40.0

proc split_sinks {iterms limit} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set placed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend placed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
  set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $iterms] <= $limit && max($span_x, $span_y) <= $::leaf_span} {
    return [list $iterms]
  }
  set index [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lmap item [lsort -real -index $index $placed] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# A leaf gate joins the placement region of its registers, or legalization
# puts it outside the region: discriminator loop gates stood up to 200 um
# from their registers and were the latest leaves of the tree (run 037).
proc join_region {gate iterms} {
  if {[$gate getGroup] ne "NULL"} {
    return
  }
  set group [[[lindex $iterms 0] getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $gate
  }
}

set group_gates {}
foreach name {clk_core clk_fe clk_reg} {
  foreach gate [gates_below [[$block findBTerm $name] getNet]] {
    if {$gate ni $gates} {
      lappend group_gates $gate
    }
  }
}
set copies 0
set leaf_gates {}
foreach gate $group_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set gate_sinks [loads $gated_net]
  if {[llength $gate_sinks] == 0} {
    error "clock: [$gate getName] clocks nothing"
  }
  set clusters [split_sinks $gate_sinks $leaf_size]
  lassign [centroid [lindex $clusters 0]] x y
  place_at $gate $x $y
  join_region $gate [lindex $clusters 0]
  lappend leaf_gates $gate
  set number 0
  foreach cluster [lrange $clusters 1 end] {
    incr number
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$number"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$number"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    move_loads $cluster $copy_net
    lassign [centroid $cluster] x y
    place_at $copy $x $y
    join_region $copy $cluster
    lappend leaf_gates $copy
    incr copies
  }
}
global_connect
puts "clock: [llength $group_gates] group gates, $copies copies, [llength $leaf_gates] leaf gates of at most $leaf_size registers"
set sinks [leaf_sinks $core_net]

# tap at the centroid of the sinks
lassign [centroid $sinks] tap_x tap_y

# trunk, one large buffer for each span of wire
set box [$port getBBox]
set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set at_port [loads $core_net]
set tap_net [clock_chain clk_core_trunk $core_net $pin_x $pin_y $tap_x $tap_y]
move_loads $at_port $tap_net
set trunk_length [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
puts [format "clock: trunk over %.0f um from %.0f %.0f to the tap at %.0f %.0f, %s" \
  $trunk_length $pin_x $pin_y $tap_x $tap_y [$tap_net getName]]

# registers and group gates of clk_core, with the output interface registers
# on a branch of their own
set port_flops {}
set main_flops {}
foreach iterm [loads $tap_net] {
  set inst [$iterm getInst]
  if {$inst in $gates} continue
  if {[string match u_out.u_port.* [$inst getName]]} {
    lappend port_flops $iterm
  } else {
    lappend main_flops $iterm
  }
}
if {[llength $port_flops] == 0} {
  error "clock: no output interface registers (u_out.u_port.*) on clk_core"
}
set roots {}
move_loads $port_flops [clock_buffer sg13g2_buf_8 clk_core_out $tap_net $tap_x $tap_y]
move_loads $main_flops [clock_buffer sg13g2_buf_8 clk_core_main $tap_net $tap_x $tap_y]
lappend roots clk_core_out clk_core_main
puts "clock: clk_core_out [llength $port_flops] output interface registers, clk_core_main [llength $main_flops] registers and gates"

# Macros whose clock pins lie within this distance share the end of a chain.
set cluster_reach 300.0

# Every gate stands at the tap and drives a register root and the SRAM
# chains, which run apart from the register tree so that each SRAM can be
# clocked ahead of its interface registers.
foreach gate $gates {
  $gate setLocation [expr {round($tap_x * $dbu)}] [expr {round(($tap_y + 4.0) * $dbu)}]
  $gate setPlacementStatus PLACED
  set unit [regsub {^u_gate_} [lindex [split [$gate getName] .] 0] ""]
  set gated_net [[$gate findITerm GCLK] getNet]

  set macro_pins [dict create]
  set flops {}
  foreach iterm [loads $gated_net] {
    if {[is_macro $iterm]} {
      dict lappend macro_pins [[$iterm getInst] getName] $iterm
    } else {
      lappend flops $iterm
    }
  }
  move_loads $flops [clock_buffer sg13g2_buf_8 clk_${unit} $gated_net $tap_x $tap_y]
  lappend roots clk_${unit}

  # clusters of macros by the place of their clock pins
  set clusters {}
  dict for {macro iterms} $macro_pins {
    lassign [pin_location [lindex $iterms 0]] x y
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] cluster_x cluster_y members
      if {abs($x - $cluster_x) + abs($y - $cluster_y) <= $cluster_reach} {
        set count [llength $members]
        lappend members $macro
        lset clusters $index [list [expr {($cluster_x * $count + $x) / ($count + 1)}] \
          [expr {($cluster_y * $count + $y) / ($count + 1)}] $members]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $x $y [list $macro]]
    }
  }

  # A root buffer at the tap for every eight chains.
  set index 0
  foreach cluster $clusters {
    lassign $cluster x y members
    if {$index % 8 == 0} {
      set sram_root [clock_buffer sg13g2_buf_16 clk_${unit}_sram_[expr {$index / 8}] $gated_net $tap_x $tap_y]
    }
    set end [clock_chain clk_${unit}_sram_chain_$index $sram_root $tap_x $tap_y $x $y]
    foreach macro $members {
      move_loads [dict get $macro_pins $macro] $end
    }
    puts [format "clock: %s chain %d to %.0f %.0f for %s" $unit $index $x $y [join [lmap m $members {lindex [split $m .] 1}]]]
    incr index
  }
}

# the other clocks get small trees of their own
foreach name {clk_fe clk_reg} {
  lappend roots [[[$block findBTerm $name] getNet] getName]
}

# Trunk and SRAM chains on Metal4 and Metal5 at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $::clock_structure {
  if {$name ni $roots} {
    assign_ndr -ndr clock_trunk -net $name
    set_net_routing -layers Metal4-Metal5 $name
  }
}

# The tree builder grows trees on the root nets alone, so the trunk and the
# SRAM chains are not buffered again. Its arguments get the nets found here.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $roots]]
# options of the tree builder itself, where the tool bindings give some
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) $::env(CTS_TOOL_ARGS)]
}
puts "clock: trees on $roots"
