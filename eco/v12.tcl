# Release 1.2 on a revision's signed 1.1 database: out_data holds in a flush,
# and the clock gates' test inputs follow scan_en. No 1.1 cell moves, and the
# clock tree keeps its cells, places and sinks.

set out_dir $::env(V12_DIR)
set_thread_count $::env(V12_THREADS)

# libraries by corner, database, constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(V12_START)
set ::clock_tree_built 1
read_sdc $::env(V12_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow kit_resistance.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] revb_procs.tcl]
source [file join [file dirname [info script]] v12_procs.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "v12: the 1.1 layout"
report_slack
report_checks -to [get_pins {u_out.u_port.out_data*/D}] -format end -group_path_count 3

remove_fillers

set clock_cells [clock_tree_cells]
set clock_nets [clock_tree_nets]
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]
puts "v12: [llength $clock_cells] clock cells and [llength $clock_nets] clock nets kept"

set before [cell_states]
set pins_before [net_pins]
set block [ord::get_db_block]

global_route -start_incremental

# Output hold in a flush
#
# Synthesis built out_data's next state from three select nets, each driven
# by one gate and spread over the 40 bits by inverter trees: take the FIFO's
# word (low on the nand3's output), take the skid word (high on the first
# nor2b's) and hold (low on the second nor2b's). A gate between each root and
# its tree adds the flush, which is bist_active: the FIFO's word and the skid
# word are not taken in a flush, and the hold is.
set flush_register [v12_inst {u_bist.bist_active$_DFFE_PP0P_}]
set flush_root [v12_output $flush_register]
set centre [v12_centre [v12_inst _072321_]]
set flush [v12_nearest_net $flush_root 0 $centre]
puts "v12: flush taken from [$flush getName]"

set new_cells {}
lappend new_cells [v12_gate_root _072321_ sg13g2_or2_1 A B $flush take_fifo]
lappend new_cells [v12_gate_root _072330_ sg13g2_nor2b_1 B_N A $flush take_skid]
lappend new_cells [v12_gate_root remap19388 sg13g2_nor2b_1 B_N A $flush hold]

# Clock gate test inputs on scan_en
#
# test_mode reaches the three reset synchronizers' bypass multiplexers, the
# 3,132 clock gates' test inputs and gated_tick's set through one tree. Its
# first two buffers each drive one of the multiplexers. The tree is cut below
# the second: the two branches there take scan_en from the nearest net of
# scan_en's own tree, and the third multiplexer, deep in one branch, moves up
# to the cut.
set test_mode [[$block findBTerm test_mode] getNet]
set scan_en [[$block findBTerm scan_en] getNet]
set cut [v12_output [v12_inst rebuffer15732]]
set kept_leaves {}
set branches {}
foreach iterm [$cut getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[v12_is_repeater [$iterm getInst]]} {
    lappend branches $iterm
  } else {
    lappend kept_leaves [v12_pin_name $iterm]
  }
}
if {[llength $branches] != 2} {
  error "v12: the cut net [$cut getName] has [llength $branches] branches, not 2"
}

set moved {}
set gates 0
set gated_tick 0
foreach branch $branches {
  foreach leaf [v12_tree_leaves [v12_output [$branch getInst]]] {
    lassign $leaf iterm polarity
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$polarity != 0} {
      error "v12: [v12_pin_name $iterm] takes test_mode inverted"
    }
    if {$master eq "sg13g2_slgcp_1" && $pin eq "SCE"} {
      incr gates
    } elseif {[string match sg13g2_mux2* $master] && $pin eq "S"} {
      lappend moved $iterm
    } else {
      set target [v12_output [$iterm getInst]]
      set loads [lmap load [$target getITerms] {expr {[$load isOutputSignal] ? [continue] : [[$load getInst] getName]}}]
      if {[llength $loads] != 1 || ![string match {gated_tick*} [lindex $loads 0]]} {
        error "v12: [v12_pin_name $iterm] is neither a gate, a bypass nor gated_tick's set"
      }
      incr gated_tick
    }
  }
}
if {[llength $moved] != 1 || $gated_tick != 1} {
  error "v12: [llength $moved] bypass multiplexers and $gated_tick gated_tick sets below the cut"
}

set branch_point [v12_centre [[lindex $branches 0] getInst]]
set scan_net [v12_nearest_net $scan_en 0 $branch_point]
foreach branch $branches {
  $branch disconnect
  $branch connect $scan_net
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $cut
}
puts "v12: $gates gate test inputs and gated_tick's set on scan_en by [$scan_net getName]"
puts "v12: test_mode kept on [join $kept_leaves {, }], and moved [join [lmap iterm $moved {v12_pin_name $iterm}] {, }] to [$cut getName]"

# New cells are legalized, and sized where the repair asks; every other cell
# and net stays as routed.
set new_nets {}
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend new_nets $net
    }
  }
}
set kept [keep_all_but $new_cells $new_nets]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.08 -verbose
release_kept $kept

set held [hold_unchanged $before]
detailed_placement
release_held $held
check_placement
check_clock_cells $before $clock_cells
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![unchanged $before $inst]} {
    error "v12: 1.1 cell $name moved or removed"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect

# nets whose pins changed or moved lose their wires
set touched [touched_nets $before $pins_before]
puts "v12: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/v12_congestion.rpt

set route_args [list -output_drc $out_dir/v12_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/v12_antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "v12: after the change"
report_slack
report_checks -to [get_pins {u_out.u_port.out_data*/D}] -format end -group_path_count 3
report_checks -to [get_pins {u_out.u_port.out_data*/D}] -path_delay min -format end -group_path_count 3

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller]} {
    incr added
  }
}
puts "v12: $added cells added, [dict size $touched] nets rerouted"

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $out_dir/6_final.v
write_sdc -no_timestamp $out_dir/6_final.sdc
