# Setup repair on the placed netlist, ahead of legalization, so that the
# clock tree starts from a placement that meets setup with ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
