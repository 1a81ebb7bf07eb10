# Placed netlist for the equivalence check, and a copy without the scan outputs
read_db $::env(EQ_DB)
write_verilog $::env(EQ_NETLIST)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
# Layout copies of a clock gate (NAME_copyN, from the clock tree script) are
# joined back into their gate in this copy: each must take the same clock,
# enable and test input as its gate, and its registers move to the gate's
# output. The reference has one gate for each, and the checker pairs gates.
# The clock tree and the repairs feed a gate and its copies from different
# buffers, so their inputs are compared at the source of the buffer tree,
# with the number of inverters on the way.
proc net_source {net} {
  set inversions 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    if {[string match sg13g2_inv* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set input [$driver findITerm A]
    set net [$input getNet]
  }
}

# this copy is edited, so the layout's dont_touch marks are lifted
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Two nets carry the same function if their buffer trees start at one net,
# or at cells of one kind (repair copies them, in any size) whose inputs do.
proc same_function {a b depth} {
  lassign [net_source $a] source_a parity_a
  lassign [net_source $b] source_b parity_b
  if {$source_a eq $source_b} {
    return [expr {$parity_a == $parity_b}]
  }
  if {$depth == 0 || $parity_a != $parity_b} {
    return 0
  }
  set block [ord::get_db_block]
  set driver_a ""
  set driver_b ""
  foreach iterm [[$block findNet $source_a] getITerms] {
    if {[$iterm isOutputSignal]} { set driver_a [$iterm getInst] }
  }
  foreach iterm [[$block findNet $source_b] getITerms] {
    if {[$iterm isOutputSignal]} { set driver_b [$iterm getInst] }
  }
  if {$driver_a eq "" || $driver_b eq ""} {
    return 0
  }
  set kind_a [regsub {_[0-9]+$} [[$driver_a getMaster] getName] ""]
  set kind_b [regsub {_[0-9]+$} [[$driver_b getMaster] getName] ""]
  if {$kind_a ne $kind_b || [[$driver_a getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$driver_a getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set other [$driver_b findITerm [[$iterm getMTerm] getName]]
    if {$other eq "NULL" || [$other getNet] eq "NULL"} {
      return 0
    }
    if {![same_function [$iterm getNet] [$other getNet] [expr {$depth - 1}]]} {
      return 0
    }
  }
  return 1
}

# EQ_JOIN_FAULT puts the first copy's enable on its test input, which the
# join must refuse
if {[info exists ::env(EQ_JOIN_FAULT)] && $::env(EQ_JOIN_FAULT)} {
  foreach copy [$block getInsts] {
    if {[regexp {_copy[0-9]+$} [$copy getName]] && [string match *lgcp* [[$copy getMaster] getName]]} {
      set enable [$copy findITerm GATE]
      set test_net [[$copy findITerm SCE] getNet]
      $enable disconnect
      $enable connect $test_net
      puts "equivalence netlist: fault planted on [$copy getName]/GATE"
      break
    }
  }
}

set joined 0
foreach copy [$block getInsts] {
  if {![regexp {^(.*)_copy[0-9]+$} [$copy getName] -> name]} continue
  if {![string match *lgcp* [[$copy getMaster] getName]]} continue
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "equivalence netlist: [$copy getName] has no gate $name"
  }
  foreach pin {CLK GATE SCE} {
    if {![same_function [[$copy findITerm $pin] getNet] [[$gate findITerm $pin] getNet] 4]} {
      error "equivalence netlist: [$copy getName]/$pin has another source than $name/$pin"
    }
  }
  set copy_net [[$copy findITerm GCLK] getNet]
  set gate_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$copy_net getITerms] {
    if {[$iterm getInst] eq $copy} continue
    $iterm disconnect
    $iterm connect $gate_net
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $copy_net
  incr joined
}
puts "equivalence netlist: $joined clock gate copies joined into their gates"
write_verilog $::env(EQ_NETLIST_NOSCAN)
