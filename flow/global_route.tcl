# Global routing capacities: the platform's reserve of 5% on every signal layer.
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# Hold is repaired here on wires estimated from the global routes, which
# come out kinder to the SRAMs' inputs than extraction after routing, so this
# stage aims 0.05 ns further than the clock tree stage. With the slew limit
# below, the routed database then needed one resized cell (run 011); at
# 0.1 ns further the stage added 3,900 hold buffers instead of 700.
set ::env(HOLD_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]

# setup margin as after the clock tree (flow/config.mk)
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)

# the flow's slew limit of the clock tree stage (flow/after_cts.tcl)
set_max_transition 0.75 [current_design]
