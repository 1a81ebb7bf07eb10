# Fill ahead of detailed routing, so that the router sees the decoupling
# cells' Metal1: decoupling cells in every gap of four sites or more, plain
# fill in the rest. The fill stage after routing then finds no gap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
