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

# single driver of a net, or none for a port
proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {$driver ne ""} {
      error "equivalence netlist: [$net getName] has more than one driver"
    }
    set driver [$iterm getInst]
  }
  return $driver
}

# Cone of a pair of nets, cut at registers, gate latches, macros and ports,
# written as one module with the outputs copy and gate. A cut net becomes a
# free input, so a proof holds in every state of the registers.
proc write_cone {channel map module copy_net gate_net limit} {
  set ids [dict create]
  set inputs {}
  set cells [dict create]
  set stack [list $copy_net $gate_net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $ids $net]} continue
    dict set ids $net n[dict size $ids]
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] eq "BLOCK"} {
      lappend inputs $net
      continue
    }
    dict set cells $driver 1
    if {[dict size $cells] > $limit} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }

  # outputs of the cone's cells that it does not read still need a wire
  foreach inst [dict keys $cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $ids $net]} {
        dict set ids $net n[dict size $ids]
      }
    }
  }

  set ports {}
  foreach net $inputs {
    lappend ports "input [dict get $ids $net]"
  }
  puts $channel "module $module ([join [concat $ports {{output copy} {output gate}}] {, }]);"
  dict for {net id} $ids {
    if {$net ni $inputs} {
      puts $channel "  wire $id;"
    }
    puts $map "$module $id [$net getName]"
  }
  set index 0
  foreach inst [dict keys $cells] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {[$iterm getNet] eq "NULL"} continue
      lappend pins ".[[$iterm getMTerm] getName]([dict get $ids [$iterm getNet]])"
    }
    puts $channel "  [[$inst getMaster] getName] c$index ([join $pins {, }]);"
    incr index
  }
  puts $channel "  assign copy = [dict get $ids $copy_net];"
  puts $channel "  assign gate = [dict get $ids $gate_net];"
  puts $channel "endmodule"
  return 1
}

# EQ_JOIN_FAULT=1 puts the first copy's enable on its test input, which the
# join must refuse
if {[info exists ::env(EQ_JOIN_FAULT)] && $::env(EQ_JOIN_FAULT) == 1} {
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

# EQ_JOIN_FAULT=2 gives the first copy with a long enough enable cone its own
# copy of one path, six logic cells deep, with an inverter at the bottom. The
# structural match sees only four cells down, so the proof must refuse it.
proc logic_path {net need} {
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] eq "BLOCK"} {
    return {}
  }
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
    incr need -1
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {$need <= 0} {
      return [list [list $driver $iterm]]
    }
    set rest [logic_path [$iterm getNet] $need]
    if {[llength $rest]} {
      return [concat [list [list $driver $iterm]] $rest]
    }
  }
  return {}
}

if {[info exists ::env(EQ_JOIN_FAULT)] && $::env(EQ_JOIN_FAULT) == 2} {
  foreach copy [$block getInsts] {
    if {![regexp {_copy[0-9]+$} [$copy getName]] || ![string match *lgcp* [[$copy getMaster] getName]]} continue
    set enable [$copy findITerm GATE]
    set path [logic_path [$enable getNet] 6]
    if {![llength $path]} continue

    set bottom [lindex $path end 1]
    set below [odb::dbNet_create $block fault_net_0]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_inverter]
    [$inverter findITerm A] connect [$bottom getNet]
    [$inverter findITerm Y] connect $below
    set level [llength $path]
    foreach step [lreverse $path] {
      lassign $step inst chosen
      incr level -1
      set above [expr {$level == 0 ? [$enable getNet] : [[lindex $path $level-1 1] getNet]}]
      set clone [odb::dbInst_create $block [$inst getMaster] fault_cell_$level]
      set net [odb::dbNet_create $block fault_net_[expr {[llength $path] - $level}]]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$iterm eq $chosen} {
          [$clone findITerm $pin] connect $below
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm $pin] connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] eq $above} {
          [$clone findITerm $pin] connect $net
        }
      }
      set below $net
    }
    $enable disconnect
    $enable connect $below
    puts "equivalence netlist: deep fault planted on [$copy getName]/GATE, [llength $path] cells down"
    break
  }
}

# structural match first, the rest go to the proof
set copies {}
set pairs {}
foreach copy [$block getInsts] {
  if {![regexp {^(.*)_copy[0-9]+$} [$copy getName] -> name]} continue
  if {![string match *lgcp* [[$copy getMaster] getName]]} continue
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "equivalence netlist: [$copy getName] has no gate $name"
  }
  lappend copies [list $copy $gate]
  foreach pin {CLK GATE SCE} {
    set copy_net [[$copy findITerm $pin] getNet]
    set gate_net [[$gate findITerm $pin] getNet]
    if {$copy_net eq "NULL" || $gate_net eq "NULL"} {
      error "equivalence netlist: [$copy getName]/$pin or $name/$pin is not connected"
    }
    if {![same_function $copy_net $gate_net 4]} {
      lappend pairs [list [$copy getName] $name $pin $copy_net $gate_net]
    }
  }
}

set proven_copies [dict create]
if {[llength $pairs]} {
  set folder $::env(EQ_JOIN_DIR)
  file mkdir $folder
  set channel [open $folder/cones.v w]
  set map [open $folder/cones.map w]
  set too_large {}
  set index 0
  foreach pair $pairs {
    lassign $pair copy_name gate_name pin copy_net gate_net
    if {![write_cone $channel $map pair_$index $copy_net $gate_net 20000]} {
      lappend too_large $index
    }
    incr index
  }
  close $channel
  close $map

  # A pair joins only on its own "proven" line, because a prover that dies
  # part way still leaves lines for the pairs it finished.
  set start [clock seconds]
  catch {exec python3 $::env(EQ_JOIN_PROVER) $folder/cones.v --liberty $::env(EQ_JOIN_LIBERTY) \
    --threads $::env(EQ_JOIN_THREADS) --timeout 120 2>@1} output
  set verdicts [dict create]
  foreach line [split $output "\n"] {
    if {![regexp {^(proven|refused) (pair_[0-9]+) ?(.*)$} $line -> verdict module reason]} continue
    if {![dict exists $verdicts $module] || $verdict eq "refused"} {
      dict set verdicts $module [list $verdict $reason]
    }
  }
  puts "equivalence netlist: [llength $pairs] pins to prove, prover took [expr {[clock seconds] - $start}] s"

  set refused 0
  set index 0
  foreach pair $pairs {
    lassign $pair copy_name gate_name pin
    if {$index in $too_large} {
      set verdict [list refused "cone over 20000 cells"]
    } elseif {[dict exists $verdicts pair_$index]} {
      set verdict [dict get $verdicts pair_$index]
    } else {
      set verdict [list refused "no verdict from the prover"]
    }
    if {[lindex $verdict 0] eq "proven"} {
      puts "equivalence netlist: $copy_name/$pin proven equal to $gate_name/$pin"
      dict set proven_copies $copy_name 1
    } else {
      puts "equivalence netlist: $copy_name/$pin not proven equal to $gate_name/$pin ([lindex $verdict 1])"
      incr refused
    }
    incr index
  }
  if {$refused} {
    puts [string trimright $output]
    error "equivalence netlist: $refused of [llength $pairs] proofs refused, nothing joined"
  }
}

set joined 0
foreach entry $copies {
  lassign $entry copy gate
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
set by_proof [dict size $proven_copies]
puts "equivalence netlist: $joined clock gate copies joined into their gates,\
  [expr {$joined - $by_proof}] structurally and $by_proof by proof"
write_verilog $::env(EQ_NETLIST_NOSCAN)
