# A first global placement, for the steps that go by location: the SRAMs'
# read registers, scan stitching and the regions of the six-cycle loops.
global_placement -density [place_density_with_lb_addon]

set flow_dir [file dirname [info script]]
source $flow_dir/read_registers.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/regions.tcl
