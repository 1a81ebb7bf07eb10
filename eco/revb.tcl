# Revision B: output interface pins to the north half of the east edge, on
# revision A's final database, with the clock tree and the other cells kept.

set out_dir $::env(REVB_DIR)
set_thread_count $::env(REVB_THREADS)

# libraries by corner, database, revision B constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REVB_START)
set ::clock_tree_built 1
read_sdc $::env(REVB_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow kit_resistance.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] revb_procs.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "revb: revision A's routing, revision B's constraints"
report_slack

remove_fillers

# clock tree kept as built
set clock_cells [clock_tree_cells]
set clock_nets [clock_tree_nets]
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]
puts "revb: [llength $clock_cells] clock cells and [llength $clock_nets] clock nets kept"

set before [cell_states]
set pins_before [net_pins]

global_route -start_incremental

# output interface pins
set port_nets [move_output_pins]

# A new buffer stands beside each moved pin, and revision A's port buffers
# stay where they are, so that no cell of revision A moves.
set port_cells {}
foreach net $port_nets {
  set old [port_buffer $net]
  if {$old ne "NULL"} {
    lappend port_cells $old
  }
  lappend port_cells [buffer_at_pin $net]
}

# Revision A's output ports were padded with delay cells for hold at the
# north edge. With a millimetre more wire and a buffer at the pin, they only
# slow the output, so they become buffers, and the hold repair below puts
# back what the new wire does not give.
set swapped 0
foreach inst $port_cells {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    set location [$inst getLocation]
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
    $inst setLocation {*}$location
    incr swapped
  }
}
puts "revb: $swapped delay cells at the output ports made buffers"
puts "revb: [llength $port_cells] port buffers, of which [llength $port_nets] new beside the pins"

# Only the interface's own cells and nets may change: the rest of the
# design keeps revision A's routed timing, which the global routes would
# only estimate, so a repair there would chase estimates.
set interface_nets {}
foreach inst $port_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend interface_nets $net
    }
  }
}
set kept [keep_all_but $port_cells $interface_nets]

estimate_parasitics -global_routing
puts "revb: interface pins moved, wires estimated from the global routes"
report_interface_slack
# hold margin as in revision A's hold ECO, for the gap to sign-off's minimum RC
repair_design
repair_timing -setup -setup_margin 0.05 -few_cells -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.08 -verbose
estimate_parasitics -global_routing
puts "revb: after the repair"
report_interface_slack
release_kept $kept

# legalize new, resized and moved cells only
set held [hold_unchanged $before]
detailed_placement
release_held $held
check_placement
check_clock_cells $before $clock_cells

# decoupling and fill cells back into the gaps, ahead of routing as in
# revision A
filler_placement $::env(FILL_CELLS)
global_connect

# nets whose pins changed or moved lose their wires
set touched [touched_nets $before $pins_before]
foreach net $port_nets {
  dict set touched [$net getName] $net
}
puts "revb: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/revb_congestion.rpt

set route_args [list -output_drc $out_dir/revb_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antenna repair, again while rerouted nets break the rule
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/revb_antennas.rpt

# gaps that the antenna repair left, and the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "revb: after the change"
report_slack

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $out_dir/6_final.v
write_sdc -no_timestamp $out_dir/6_final.sdc
