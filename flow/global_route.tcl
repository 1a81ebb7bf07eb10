# Global routing capacities: the platform's reserve of 5% on every signal layer.
set_global_routing_layer_adjustment Metal2-Metal5 0.05
