# Setup repair on the placed netlist, ahead of legalization, so that the
# clock tree starts from a placement that meets setup with ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# The channels' partial blockages (flow/after_macros.tcl) have served
# global placement. Legalization would take them as full over the read
# registers fixed at the macros' pins, so they go here.
if {[info exists ::env(MACRO_CHANNEL_DENSITY)] && $::env(MACRO_CHANNEL_DENSITY) ne ""} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
