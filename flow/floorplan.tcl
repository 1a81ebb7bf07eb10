# Core outline from the synthesized netlist: standard cells and macros at
# FLOOR_UTILIZATION percent of the core, width over height FLOOR_ASPECT.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# A trial floorplan may be sized for the logic area that the plan expects
# before the unit RTL is complete. Release runs leave FLOOR_LOGIC_AREA unset.
set netlist_cell_area $cell_area
if {[info exists ::env(FLOOR_LOGIC_AREA)] && $::env(FLOOR_LOGIC_AREA) ne ""} {
  set cell_area $::env(FLOOR_LOGIC_AREA)
  puts "floorplan: logic area $cell_area um2 given in place of the netlist's $netlist_cell_area um2"
}

# outline on the site and row grid
set master_site ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} {
      set master_site $candidate
    }
  }
}
set site_width [expr {double([$master_site getWidth]) / $dbu}]
set row_height [expr {double([$master_site getHeight]) / $dbu}]

set target [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set aspect $::env(FLOOR_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $target}]
set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set height [expr {ceil($width / $aspect / $row_height) * $row_height}]

# Once the outline is frozen, the core keeps its size whatever the netlist's
# area, and the utilization is only reported.
if {[info exists ::env(FLOOR_CORE_WIDTH)] && $::env(FLOOR_CORE_WIDTH) ne ""} {
  set width $::env(FLOOR_CORE_WIDTH)
  set height $::env(FLOOR_CORE_HEIGHT)
  puts "floorplan: core $width by $height um, the outline frozen with the RTL"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

# The margin is rounded up to whole sites and rows, so that the rows and
# the tracks start on the die's grid.
set margin $::env(CORE_MARGIN)
set margin_x [expr {ceil($margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# figures for the run record and the floorplan check
set figures [list \
  "standard cells" $cell_count \
  "standard cell area um2" [format %.1f $netlist_cell_area] \
  "logic area used um2" [format %.1f $cell_area] \
  "macros" $macro_count \
  "macro area um2" [format %.1f $macro_area] \
  "target utilization pct" $::env(FLOOR_UTILIZATION) \
  "core width um" [format %.2f $width] \
  "core height um" [format %.2f $height] \
  "aspect" [format %.4f [expr {$width / $height}]] \
  "utilization pct" [format %.2f $utilization] \
  "core margin um" "$margin_x $margin_y"]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/floorplan_outline.rpt w]
foreach {name value} $figures {
  puts "floorplan: $name = $value"
  puts $report "$name = $value"
}
close $report
