# After the clock tree: root delays, repair against the built tree, legalization.
source [file join [file dirname [info script]] clock_balance.tcl]

# The tree is kept as balanced: the repairs size no clock cell and buffer
# no net of the trunk or the SRAM chains.
set tree_cells {}
foreach port {clk_core clk_fe clk_reg} {
  set tree_cells [concat $tree_cells [tree_cells [[[ord::get_db_block] findBTerm $port] getNet]]]
}

# Where the settings ask for it, the test and reset nets get balanced trees
# (flow/test_trees.tcl), the trunk's clock gates a buffer of their own.
if {[info exists ::env(TEST_TREES)] && $::env(TEST_TREES)} {
  set ::test_tree_direct [lsearch -all -inline -regexp $tree_cells {^u_gate_[a-z]+\.u_cell$}]
  source [file join [file dirname [info script]] test_trees.tcl]
}
set_dont_touch [get_cells $tree_cells]
set chain_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_\w+_(trunk|sram)_} [$net getName]]} {
    lappend chain_nets [$net getName]
  }
}
set_dont_touch [get_nets $chain_nets]
puts "clock: [llength $tree_cells] clock tree cells and [llength $chain_nets] trunk and SRAM chain nets kept as built"

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The library allows 2.5 ns of slew. Repair holds nets to 0.75 ns instead, so
# that no small gate is left driving a long wire: such nets came out 0.5 to
# 1.3 ns slower once routed than estimated, on paths that had met (run 011).
set_max_transition 0.75 [current_design]
# Where the settings ask for it, the repairs behind the tree move no cell,
# so that each register stays beside the gate copy that was placed for it.
set moves {}
if {[info exists ::env(TREE_KEEP_PLACES)] && $::env(TREE_KEEP_PLACES)} {
  set moves -skip_cell_moves
}
repair_design
repair_timing -setup -setup_margin $::env(TREE_SETUP_MARGIN) {*}$moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
