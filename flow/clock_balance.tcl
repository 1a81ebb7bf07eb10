# Delays at the tree roots: register trees together, output registers early, SRAMs ahead.

set ::balance_corner slow
set ::balance_tolerance 0.03
set ::delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_1}

# Latency of a rising edge at a pin, midway between early and late arrival.
proc clock_latency {pin} {
  with_output_to_variable text [list report_arrival -scene $::balance_corner -digits 4 $pin]
  if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock: no clk_core arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc is_tree_cell {inst} {
  regexp {^sg13g2_(buf_|inv_|dlygate|\w*lgcp_)} [[$inst getMaster] getName]
}

# Clock pins of registers and SRAMs below a net, through tree cells and
# clock gates.
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      foreach pin {X Y GCLK} {
        set output [$inst findITerm $pin]
        if {$output ne "NULL"} break
      }
      set found [concat $found [tree_sinks [$output getNet]]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# Buffers, inverters, delay cells and clock gates below a net.
proc tree_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {X Y GCLK} {
      set output [$inst findITerm $pin]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found [$inst getName]
        set found [concat $found [tree_cells [$output getNet]]]
        break
      }
    }
  }
  return $found
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_latency [get_pins $pin]]}]
  }
  expr {$sum / [llength $pins]}
}

# Puts a delay cell in front of a buffer's input. Returns the new cell.
proc add_delay {buffer master} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set in_net [$input getNet]
  set name "[regsub {_buf$} [$buffer getName] {}]_delay[incr ::delay_count]"
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
  lassign [$buffer getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$cell findITerm A] connect $in_net
  [$cell findITerm X] connect $net
  $input disconnect
  $input connect $net
  return $cell
}

proc remove_delay {cell buffer} {
  set in_net [[$cell findITerm A] getNet]
  set net [[$cell findITerm X] getNet]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $in_net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# Adds delay cells in front of buffer until the mean latency of pins comes
# within the tolerance of target, never past it.
proc shift_to {buffer pins target} {
  set added {}
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set now [mean_latency $pins]
    if {$target - $now < $::balance_tolerance} break
    set placed 0
    foreach master $::delay_cells {
      set cell [add_delay $buffer $master]
      estimate_parasitics -placement
      if {[mean_latency $pins] <= $target + $::balance_tolerance} {
        lappend added [[$cell getMaster] getName]
        set placed 1
        break
      }
      remove_delay $cell $buffer
    }
    if {!$placed} break
  }
  estimate_parasitics -placement
  list [mean_latency $pins] $added
}

set block [ord::get_db_block]
estimate_parasitics -placement

# register trees: each arrives with the latest of them
set trees {clk_core_main clk_chan clk_demod}
set target 0.0
foreach name $trees {
  set sinks($name) [tree_sinks [$block findNet $name]]
  set mean($name) [mean_latency $sinks($name)]
  set target [expr {max($target, $mean($name))}]
}
foreach name $trees {
  lassign [shift_to [$block findInst ${name}_buf] $sinks($name) $target] now added
  puts [format "clock: %-14s %5d sinks, mean %.3f to %.3f ns (aim %.3f), %s" $name [llength $sinks($name)] \
    $mean($name) $now $target [expr {[llength $added] ? $added : "no delay"}]]
}

# Output interface registers ahead of the register trees, by 0.2 ns but never
# later than 1.88 ns: revision B's output budget holds them to 2.0 ns of
# insertion at the slow corner, and the routed arrival came 0.07 ns over an aim
# of 1.95 ns in run 053. The port registers may stand 0.5 ns from the mean.
set output_aim [expr {min($target - 0.2, 1.88)}]
set sinks(out) [tree_sinks [$block findNet clk_core_out]]
set before [mean_latency $sinks(out)]
lassign [shift_to [$block findInst clk_core_out_buf] $sinks(out) $output_aim] now added
puts [format "clock: %-14s %5d sinks, mean %.3f to %.3f ns (aim %.3f), %s" clk_core_out [llength $sinks(out)] \
  $before $now $output_aim [expr {[llength $added] ? $added : "no delay"}]]

# Every SRAM chain ends in a buffer that leads the interface registers of its
# macros. The read timing asks for about 0.3 ns, but the routed leads spread
# from 0.08 to 0.41 ns round an aim of 0.18 ns (run 012), and the SRAM clock
# pins count in the tree's skew, so the aim is kept at 0.18 ns and hold repair
# covers the rest.
set sram_lead 0.18
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clk_\w+_sram_chain_\d+_\d+_buf$} $name]} continue
  set net [[$inst findITerm X] getNet]
  set pins {}
  set registers {}
  foreach iterm [$net getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} continue
    lappend pins "[$macro getName]/[[$iterm getMTerm] getName]"
    set wrapper [regsub {\.g_\w+\.u_macro$} [$macro getName] ""]
    foreach flop [get_cells -quiet "$wrapper.*"] {
      set clock [get_pins -quiet -of_objects $flop -filter "name == CLK"]
      if {[llength $clock]} {
        lappend registers [get_full_name $clock]
      }
    }
  }
  if {[llength $pins] == 0} continue
  if {[llength $registers] == 0} {
    error "clock: no interface registers for the SRAMs on [$net getName]"
  }
  set aim [expr {[mean_latency $registers] - $sram_lead}]
  set before [mean_latency $pins]
  lassign [shift_to $inst $pins $aim] now added
  puts [format "clock: %-26s %2d pins, mean %.3f to %.3f ns (aim %.3f), %s" $name [llength $pins] \
    $before $now $aim [expr {[llength $added] ? $added : "no delay"}]]
  if {$now < $aim - 0.1 || $now > $aim + 0.1} {
    puts [format "clock: %s could not be brought within 0.1 ns of its aim" $name]
  }
}
