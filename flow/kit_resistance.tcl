# Every metal and cut layer gets the resistance of the kit's technology LEF
# before an extraction or a grid analysis. The platform's setRC.tcl sets
# other values for its estimates (vias ten times lower), the databases keep
# them, and extraction then read the SRAM clock chains 0.03 to 0.05 ns fast
# at the fast corner, which hid hold misses at the SRAMs (run 012).
set tech_lef [open $::env(TECH_LEF) r]
set layer ""
set in_layer 0
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
    set layer $name
    set in_layer 1
  } elseif {[regexp {^\s*END\s+(\w+)} $line -> name] && $name eq $layer} {
    set in_layer 0
  } elseif {$in_layer && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $tech_lef
