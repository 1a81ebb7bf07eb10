# After macro placement: channels opened, then pins.

# The macro placer leaves soft blockages over the macros' halos and the
# tower channels, which would keep the interface flops out of the channels.
# The rows cut around each macro already keep the cells 10 um away.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "macros: $removed placement blockages of the macro placer removed"

source [file join [file dirname [info script]] pins.tcl]
