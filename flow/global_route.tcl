# Global routing capacities: the platform's reserve of 5% on every signal layer.
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# Hold is repaired here on wires estimated from the global routes, which
# came out up to 0.1 ns kinder to the SRAMs' inputs than extraction after
# routing, so this stage aims 0.05 ns further than the clock tree stage.
set ::env(HOLD_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
