# Verilog netlist of a placed or routed DEF: NETLIST_DEF to NETLIST_OUT

# The flow's technology LEF is read because it carries the via rules that
# the power grid's generated vias in the DEF refer to.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef]] {
  read_lef $lef
}

read_def $::env(NETLIST_DEF)

# A net that has the name of an instance is renamed, because Verilog keeps
# both in one name space and the simulator rejects the clash.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "netlist: $renamed nets renamed apart from instances"

write_verilog $::env(NETLIST_OUT)
