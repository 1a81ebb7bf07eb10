# Copy of a final DEF with every clock gate's test input on test_mode: GATES_DEF to GATES_OUT

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef]] {
  read_lef $lef
}

read_def $::env(GATES_DEF)
set block [ord::get_db_block]

set port [$block findBTerm test_mode]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "test mode gates: no test_mode port net"
}
set test_mode [$port getNet]

# The wires of the old test input stay in the copy; the netlist written from
# it takes the connections alone.
set moved 0
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    dict incr before [$net getName]
  }
  $pin disconnect
  $pin connect $test_mode
  incr moved
}
if {$moved == 0} {
  error "test mode gates: no clock gates found"
}
puts "test mode gates: $moved gate test inputs moved to [$test_mode getName] from [dict size $before] nets"

write_def $::env(GATES_OUT)
