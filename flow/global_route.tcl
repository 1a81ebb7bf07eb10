# Global routing capacities: the platform's reserve of 5% on every signal layer.
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# Hold is repaired here on wires estimated from the global routes, which
# came out up to 0.13 ns kinder to the SRAMs' inputs than extraction after
# routing (run 010), so this stage aims 0.1 ns further than the clock tree
# stage and the routed database needs only a small hold ECO.
set ::env(HOLD_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]

# the flow's slew limit of the clock tree stage (flow/after_cts.tcl)
set_max_transition 0.75 [current_design]
