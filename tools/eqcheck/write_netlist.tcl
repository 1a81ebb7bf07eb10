# Placed netlist for the equivalence check, and a copy without the scan outputs
read_db $::env(EQ_DB)
write_verilog $::env(EQ_NETLIST)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQ_NETLIST_NOSCAN)
