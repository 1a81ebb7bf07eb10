# Hold ECO on the routed database, at one corner (ECO_CORNER) a session
#
# Hold into the SRAMs' inputs and from the input ports comes out worse on
# extracted wires than on the global routes that the earlier repair saw. We
# time the routed wires as the sign-off does, one corner at a time, from the
# extraction of the DEF (ECO_SPEF, flow/extract.tcl) with the capacitance
# scaled for the corner. With both corners in one session the port budgets
# count from a register picked for both, and port hold at the fast corner
# read up to 0.09 ns kinder than the sign-off's. Hold is repaired with a
# small margin, only at the ends that miss it, and only the nets that the
# repair touched are routed again.

set corner $::env(ECO_CORNER)
set margin 0.03
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set margin $::env(ECO_HOLD_MARGIN)
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] read_parasitics.tcl]
read_corner_spef $::env(ECO_SPEF) $corner

puts "eco: $corner corner, before the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# cell masters and places before the repair
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Decoupling and fill cells take every gap, so they leave for the repair
# and come back into the gaps that remain before the nets are routed again.
remove_fillers

# Where the settings give a setup margin, setup is repaired first at the
# slow corner on the extracted wires. Then only the hold ends under the
# margin are mended, and no further than it, with no cell moved but the new
# ones.
# Where the settings ask for it, a resized cell keeps its footprint. In the
# compact outline a hold buffer at an SRAM's pins, resized to a wider delay
# cell, found no room there and was legalized 370 um away.
set footprint {}
if {[info exists ::env(ECO_KEEP_FOOTPRINT)] && $::env(ECO_KEEP_FOOTPRINT)} {
  set footprint -match_cell_footprint
}
global_route -start_incremental
if {$corner eq "slow" && [info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves {*}$footprint -verbose
}
repair_timing -hold -hold_margin $margin -hold_beyond 0 -hold_missed_only -skip_cell_moves {*}$footprint -verbose

# Hold buffers that found room only far from an SRAM's pins left 1.7 ns of
# slew there against the macro's 0.6 (run 053). Where the settings ask for
# it, the slow corner's session after the hold repair mends slew and load,
# which are judged at that corner.
if {$corner eq "slow" && [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design

  # Every input port drives buffers alone, as the sign-off's port check
  # asks. The repairs after the clock tree can hand a port's load to the port
  # itself (rst_fe_n's reset synchronizer in trial A of run 056); such loads
  # move behind a new buffer at the port.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      if {![regexp {^sg13g2_(buf|dlygate|inv|antenna)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $iterm
      }
    }
    if {[llength $bare] == 0} {
      continue
    }
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "eco_port_buffer_$name"]
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "eco_port_buffer_${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach iterm $bare {
      $iterm disconnect
      $iterm connect $buffered
    }
    puts "eco: port $name, [llength $bare] loads behind a new buffer"
  }
}

# Cells that kept their master and place are locked while the new and
# resized ones are legalized, so that these take the gaps that the fill
# left: seven new cells in the packed rows otherwise moved 3,600 cells in a
# trial of run 056, and all their nets were routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# nets of new, resized or moved cells lose their wires and are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
puts "eco: $corner corner, $changed cells added, resized or moved, [dict size $touched] nets to route again"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The repairs drop the wires of every net that they try, also of steps that
# they take back: a pass that changed no cell left 96 nets open (run 057,
# trial C1). The route therefore runs wherever a net has lost its wires.
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "eco: $corner corner, $open nets without wires before the route"
if {$changed > 0 || $open > 0} {
  set drc_report $::env(REPORTS_DIR)/5_2_eco_hold_${corner}_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$route_args

  # In the crowded rows the route can end with shorts between the new wires
  # and their neighbours (65 in a trial). The nets that the report names lose
  # their wires and are routed again, up to three times.
  for {set round 1} {$round <= 3 && [file size $drc_report] > 0} {incr round} {
    set report [open $drc_report]
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
    close $report
    global_route -start_incremental
    set count 0
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    global_route -end_incremental
    puts "eco: $corner corner, round $round, $count nets of the route's violations routed again"
    detailed_route {*}$route_args
  }
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
}

write_db $::env(ECO_DB)
