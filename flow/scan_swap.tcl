# Scan flops in place of the plain ones, with every scan enable on scan_en.
# The scan inputs are stitched by location after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    # A swap keeps only masters with the same pins, so the scan flop is a
    # new instance of the same name on the same nets.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
puts "scan: $swapped flops swapped to scan flops"
if {[llength $left]} {
  error "scan: [llength $left] registers have no scan twin: [lrange $left 0 9]"
}
