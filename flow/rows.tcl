# No placement rows under the macros or within their keep-out.
# Rows are cut 1 um farther from a macro's top and bottom than its 10 um
# halo. The core TopMetal1 straps stop at the halo, and a rail closer than
# about 0.7 um to that end got no via stack up to the straps (PDN-0257
# beside u_bin0 and u_hist1). cut_rows takes the instances' halos and not
# its own arguments, so the halos are widened for the cut alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]
set row_halo [expr {round(11.0 * $dbu)}]

proc set_halo {inst x y} {
  set old [$inst getHalo]
  if {$old ne "NULL"} {
    odb::dbBox_destroy $old
  }
  odb::dbBox_create $inst $x $y $x $y
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set_halo $inst $halo $row_halo
  }
}
cut_rows
foreach inst $macros {
  set_halo $inst $halo $halo
}

# The corridor east of the tower is kept for the wires that pass from one
# tower channel to the next round a pair, so it gets no rows. Cells placed
# there (hold and repair buffers for the transform pair) had filled it.
set tower_east 0
foreach inst $macros {
  set tower_east [expr {max($tower_east, [[$inst getBBox] xMax])}]
}
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] >= $tower_east} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: $removed rows removed from the corridor east of the tower"
