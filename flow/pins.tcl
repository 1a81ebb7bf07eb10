# Pins by interface edge. North and south pins are on Metal4, west pins on
# Metal3. The output stream goes on the north edge between the filter row
# and the tower, the front end on the west edge below the filter banks, the
# register port, memory test and scan on the south edge, and clk_core at the
# south-west corner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Expands buses into bits, most significant last.
proc port_list {names} {
  set ports {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  return $ports
}

# Places ports in a row along one edge from position start, pitch apart.
proc place_row {edge names start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set position $start
  foreach port [port_list $names] {
    switch $edge {
      south { place_pin -pin_name $port -layer Metal4 -location [list $position 0] -force_to_die_boundary }
      north { place_pin -pin_name $port -layer Metal4 -location [list $position $die_y1] -force_to_die_boundary }
      west { place_pin -pin_name $port -layer Metal3 -location [list 0 $position] -force_to_die_boundary }
      east { place_pin -pin_name $port -layer Metal3 -location [list $die_x1 $position] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# macro edges that bound the north pins
set north_row_east 0.0
set tower_west $die_x1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$die_y1 - $y1 > 20.0} continue
  if {$x0 > $die_x1 / 2} {
    set tower_west [expr {min($tower_west, $x0)}]
  } else {
    set north_row_east [expr {max($north_row_east, $x1)}]
  }
}

# output stream, north edge just west of the tower
set output_ports [port_list {out_valid out_ready out_data[39:0]}]
set pitch [expr {min(4.0, ($tower_west - $north_row_east - 20.0) / [llength $output_ports])}]
set start [expr {$tower_west - 10.0 - $pitch * ([llength $output_ports] - 1)}]
place_row north $output_ports $start $pitch

# front end, west edge below the filter banks
place_row west {clk_fe rst_fe_n fe_valid fe_i[13:0] fe_q[13:0]} [expr {0.30 * $die_y1}] 4.0

# core clock and reset, south-west corner
place_row south {clk_core rst_core_n} 30.0 4.0

# register port, then scan, then memory test, along the south edge
set next [place_row south {clk_reg rst_reg_n reg_req reg_we reg_ack reg_addr[11:0] reg_wdata[31:0] reg_rdata[31:0]} 120.0 4.0]
set next [place_row south {scan_en test_mode scan_in[7:0] scan_out[7:0]} [expr {$next + 40.0}] 4.0]
place_row south {bist_en bist_sel[3:0] bist_port bist_we bist_re bist_addr[7:0] bist_wdata[63:0] bist_rdata[63:0]} [expr {$next + 40.0}] 4.0
