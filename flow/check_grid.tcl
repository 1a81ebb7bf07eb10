# Every shape of both supplies joined to the block's TopMetal1 pins; the
# floorplan stops here on an unconnected supply.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
